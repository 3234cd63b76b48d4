/* Gradient table of the engine-2 streamer */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include "iue_stream.h"

#define KINDS 2
#define QUADS_MAX 2

/* Gradient part of one kind and first group or panel */
typedef struct {
    int next_body;          /* body and residue of the cycle after the last block body starts */
    int next_residue;
    int stay_body;
    int stay_residue;
    int role[4];
} entry_t;

/* Access of the gradient body at one residue */
typedef struct {
    int present;
    int kind;
    int block;
    int k;
    int part;
    int delta;              /* the access belongs to the body this many before the current one */
} slot_t;

typedef struct {
    int period;
    entry_t entry[IUE_GROUPS];
    int entries;
    slot_t slot[64];
} table_t;

static int floor_div(long a, int b)
{
    return (int)(a >= 0 ? a / b : -((-a + b - 1) / b));
}

static void position(long cycle, int period, int *body, int *residue)
{
    *body = floor_div(cycle, period);
    *residue = (int)(cycle - (long)*body * period);
}

/* Fill the table of one kind at one lane count; returns nonzero when a choice breaks what the streamer assumes */
static int build(int factor, int lanes, table_t *t)
{
    int terms = factor ? 4 : 3;
    int quads = lanes / 4 > QUADS_MAX ? QUADS_MAX : lanes / 4;
    int words = 4 * quads;
    int first;

    memset(t, 0, sizeof(*t));
    t->entries = factor ? IUE_GROUPS - 1 : IUE_GROUPS;
    for (first = 0; first < t->entries; first++) {
        iue_stream_choice_t c;
        iue_instr_t word;
        uint32_t ar[IUE_AR_COUNT] = { 0 };
        entry_t *e = &t->entry[first];
        long last_body, earliest;
        int first_word = factor ? first + 1 : first;
        int blocks = (IUE_GROUPS - first_word + words - 1) / words;
        int bodies = (blocks + 1) / 2;
        int i, body;

        memset(&word, 0, sizeof(word));
        word.ctrl_op = IUE_STREAM;
        word.ctrl_ar = 0;
        word.ctrl_src = 1;
        word.ctrl_value = IUE_STREAM_VALUE(factor ? IUE_STREAM_FACTOR_GRAD : IUE_STREAM_SCHUR_GRAD, factor ? 0 : first);
        ar[1] = factor ? (uint32_t)first : 1400;
        if (iue_stream_choice(&word, ar, lanes, &c)) {
            fprintf(stderr, "iue_stream_table: no gradient part for kind %d from %d at %d lanes\n", factor, first, lanes);
            return 1;
        }
        last_body = (long)8 * terms * ((c.steps + 1) / 2 - 1);

        /* Check that the part starts after the last block body and its accesses keep to their ring */
        earliest = c.broadcast;
        for (body = 0; body < bodies; body++)
            for (i = 0; i < c.ops; i++)
                if ((c.op[i].block == 0 || 2 * body + 1 < blocks) && c.start + c.op[i].offset + (long)c.period * body < earliest)
                    earliest = c.start + c.op[i].offset + (long)c.period * body;
        if (earliest <= last_body || c.start <= c.last_fma) {
            fprintf(stderr, "iue_stream_table: kind %d from %d at %d lanes reaches into the block part\n", factor, first,
                    lanes);
            return 1;
        }
        position(last_body + 1 - c.start, c.period, &e->next_body, &e->next_residue);
        position(c.broadcast - c.start, c.period, &e->stay_body, &e->stay_residue);
        memcpy(e->role, c.role, sizeof(e->role));

        /* Take the body template from the first entry and require it of every other */
        if (first == 0) {
            t->period = c.period;
            for (i = 0; i < c.ops; i++) {
                int body_of, residue;
                slot_t *s;

                position(c.op[i].offset, c.period, &body_of, &residue);
                s = &t->slot[residue];
                if (s->present || body_of < -1 || body_of > 1) {
                    fprintf(stderr, "iue_stream_table: gradient access %d of kind %d at %d lanes has no slot\n", i,
                            factor, lanes);
                    return 1;
                }
                s->present = 1;
                s->kind = c.op[i].kind;
                s->block = c.op[i].block;
                s->k = c.op[i].k;
                s->part = c.op[i].part;
                s->delta = body_of;
            }
        } else {
            for (i = 0; i < c.ops; i++) {
                int body_of, residue;
                const slot_t *s;

                position(c.op[i].offset, c.period, &body_of, &residue);
                s = &t->slot[residue];
                if (!s->present || s->kind != c.op[i].kind || s->block != c.op[i].block || s->k != c.op[i].k ||
                    s->part != c.op[i].part || s->delta != body_of) {
                    fprintf(stderr, "iue_stream_table: kind %d from %d at %d lanes has another body template\n",
                            factor, first, lanes);
                    return 1;
                }
            }
        }
        if (e->next_body < -2 || e->stay_body < -2 || e->stay_body > 0) {
            fprintf(stderr, "iue_stream_table: kind %d from %d at %d lanes starts too far from its body\n", factor,
                    first, lanes);
            return 1;
        }
    }
    return 0;
}

static int same(const table_t *a, const table_t *b)
{
    return a->period == b->period && a->entries == b->entries && !memcmp(a->entry, b->entry, sizeof(a->entry)) &&
           !memcmp(a->slot, b->slot, sizeof(a->slot));
}

/* Signed literal of a width */
static const char *signed_literal(int value, int bits)
{
    static char text[4][16];
    static int next;
    char *t = text[next++ % 4];

    snprintf(t, sizeof(text[0]), "%s%d'sd%d", value < 0 ? "-" : "", bits, value < 0 ? -value : value);
    return t;
}

static void write_kind(FILE *out, const table_t *t, const char *indent)
{
    int i;

    fprintf(out, "%scase (first)\n", indent);
    for (i = 0; i < t->entries; i++) {
        const entry_t *e = &t->entry[i];

        fprintf(out, "%s  5'd%d: begin next_body = %s; next_residue = 6'd%d; stay_body = %s; stay_residue = 6'd%d; "
                "role = {2'd%d, 2'd%d, 2'd%d, 2'd%d}; end\n", indent, i, signed_literal(e->next_body, 3),
                e->next_residue, signed_literal(e->stay_body, 3), e->stay_residue, e->role[3], e->role[2], e->role[1],
                e->role[0]);
    }
    fprintf(out, "%s  default: begin next_body = '0; next_residue = '0; stay_body = '0; stay_residue = '0; role = '0; end\n",
            indent);
    fprintf(out, "%sendcase\n", indent);
}

static void write_slots(FILE *out, const table_t *t, const char *indent)
{
    static const char *kind_name[] = { "GRADIENT_LOAD", "GRADIENT_STORE", "TERM_LOAD", "BROADCAST" };
    int r;

    fprintf(out, "%scase (residue)\n", indent);
    for (r = 0; r < t->period; r++) {
        const slot_t *s = &t->slot[r];

        if (!s->present)
            continue;
        fprintf(out, "%s  6'd%d: slot = '{present: 1'b1, kind: %s, block: 1'b%d, k: 2'd%d, part: 2'd%d, delta: %s};\n",
                indent, r, kind_name[s->kind], s->block, s->k, s->part, signed_literal(s->delta, 2));
    }
    fprintf(out, "%s  default: slot = '0;\n", indent);
    fprintf(out, "%sendcase\n", indent);
}

int main(int argc, char **argv)
{
    static table_t table[IUE_LANES_MAX + 1][KINDS];
    FILE *out;
    int lanes, factor, quads;

    if (argc != 2) {
        fprintf(stderr, "usage: iue_stream_table OUTPUT.sv\n");
        return 2;
    }
    for (lanes = IUE_LANES_MIN; lanes <= IUE_LANES_MAX; lanes++)
        for (factor = 0; factor < KINDS; factor++) {
            if (build(factor, lanes, &table[lanes][factor]))
                return 1;
            printf("iue_stream_table: %d lanes, %s, %d entries, body of %d cycles\n", lanes,
                   factor ? "factor" : "Schur", table[lanes][factor].entries, table[lanes][factor].period);
        }

    /* Require one table for every lane count of a quad count, because the streams use whole quads */
    for (lanes = IUE_LANES_MIN; lanes <= IUE_LANES_MAX; lanes++)
        for (factor = 0; factor < KINDS; factor++) {
            int base = lanes < 8 ? 4 : 8;

            if (!same(&table[lanes][factor], &table[base][factor])) {
                fprintf(stderr, "iue_stream_table: %d lanes differ from %d lanes\n", lanes, base);
                return 1;
            }
        }

    out = fopen(argv[1], "w");
    if (!out) {
        perror(argv[1]);
        return 1;
    }
    fprintf(out, "// Generated by model/iue_stream_table.c from the streamer model/iue_stream.c, do not edit\n");
    fprintf(out, "// Gradient part of the engine-2 streams, as the expansion places it\n\n");
    fprintf(out, "module iue_stream_table\n  import iue_engine_pkg::*;\n#(\n  parameter int LANES = 4\n) (\n");
    fprintf(out, "  input  logic                  factor,\n");
    fprintf(out, "  input  logic [4:0]            first,\n");
    fprintf(out, "  output logic signed [2:0]     next_body,\n");
    fprintf(out, "  output logic [5:0]            next_residue,\n");
    fprintf(out, "  output logic signed [2:0]     stay_body,\n");
    fprintf(out, "  output logic [5:0]            stay_residue,\n");
    fprintf(out, "  output logic [3:0][1:0]       role,\n");
    fprintf(out, "  input  logic [5:0]            residue,\n");
    fprintf(out, "  output gradient_slot_t        slot\n);\n\n");
    for (quads = 1; quads <= QUADS_MAX; quads++) {
        int base = 4 * quads;

        fprintf(out, "  %sif (LANES %s) begin : g_quads_%d\n", quads == 1 ? "" : "end else ",
                quads == 1 ? "< 8" : ">= 8", quads);
        fprintf(out, "    always_comb begin\n      if (factor) begin\n");
        write_kind(out, &table[base][1], "        ");
        fprintf(out, "      end else begin\n");
        write_kind(out, &table[base][0], "        ");
        fprintf(out, "      end\n    end\n\n");
        fprintf(out, "    always_comb begin\n      if (factor) begin\n");
        write_slots(out, &table[base][1], "        ");
        fprintf(out, "      end else begin\n");
        write_slots(out, &table[base][0], "        ");
        fprintf(out, "      end\n    end\n");
    }
    fprintf(out, "  end\n\nendmodule\n");
    if (fclose(out)) {
        perror(argv[1]);
        return 1;
    }
    return 0;
}
