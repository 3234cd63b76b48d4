/* Stream packets */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "iue_packet.h"

uint32_t iue_bits(float value)
{
    uint32_t bits;

    memcpy(&bits, &value, sizeof bits);
    return bits;
}

float iue_float(uint32_t bits)
{
    float value;

    memcpy(&value, &bits, sizeof value);
    return value;
}

int iue_triangle_start(int column)
{
    int start = 0;
    int i;

    for (i = 0; i < column; i++)
        start += (IUE_STATES + 1 - i + 3) / 4;
    return start;
}

int iue_triangle_word(int row, int column, int *entry)
{
    *entry = (row - column) % 4;
    return iue_triangle_start(column) + (row - column) / 4;
}

void iue_stream_init(iue_stream_t *stream)
{
    stream->beat = NULL;
    stream->count = 0;
    stream->capacity = 0;
}

void iue_stream_free(iue_stream_t *stream)
{
    free(stream->beat);
    iue_stream_init(stream);
}

iue_beat_t *iue_stream_push(iue_stream_t *stream)
{
    iue_beat_t *beat;

    if (stream->count == stream->capacity) {
        stream->capacity = stream->capacity ? 2 * stream->capacity : 4096;
        stream->beat = realloc(stream->beat, (size_t)stream->capacity * sizeof *stream->beat);
        if (!stream->beat) {
            fprintf(stderr, "out of memory\n");
            exit(2);
        }
    }
    beat = &stream->beat[stream->count++];
    memset(beat, 0, sizeof *beat);
    return beat;
}

void iue_stream_append(iue_stream_t *stream, const iue_stream_t *tail)
{
    int i;

    for (i = 0; i < tail->count; i++)
        *iue_stream_push(stream) = tail->beat[i];
}

int iue_packet_length(int type)
{
    switch (type) {
    case IUE_PACKET_POSES:
    case IUE_PACKET_PRIOR_MEAN:
        return 2 * IUE_CLONES;
    case IUE_PACKET_PRIOR_INFO:
        return IUE_FACTOR_WORDS;
    case IUE_PACKET_TRACKS:
        return 4 * IUE_TRACKS;
    case IUE_PACKET_BEARINGS:
        return IUE_OBSERVATIONS / 2;
    default:
        return -1;
    }
}

void iue_packet_header(iue_stream_t *stream, int type, int length, const uint32_t fill[3])
{
    iue_beat_t *beat = iue_stream_push(stream);

    beat->value[0] = (uint32_t)length << 16 | (uint32_t)type;
    if (fill)
        memcpy(&beat->value[1], fill, 3 * sizeof fill[0]);
}

static void put(iue_beat_t *beat, float v0, float v1, float v2, float v3)
{
    beat->value[0] = iue_bits(v0);
    beat->value[1] = iue_bits(v1);
    beat->value[2] = iue_bits(v2);
    beat->value[3] = iue_bits(v3);
}

static void pose_payload(iue_stream_t *stream, const float q[][4], const float p[][3])
{
    int k;

    for (k = 0; k < IUE_CLONES; k++) {
        put(iue_stream_push(stream), q[k][0], q[k][1], q[k][2], q[k][3]);
        put(iue_stream_push(stream), p[k][0], p[k][1], p[k][2], 0.0f);
    }
}

static void prior_info_payload(iue_stream_t *stream, const iue_scene_t *scene)
{
    int first = stream->count;
    int column, row, entry, word;

    for (word = 0; word < IUE_FACTOR_WORDS; word++)
        iue_stream_push(stream);
    for (column = 0; column < IUE_STATES; column++) {
        for (row = column; row <= IUE_STATES; row++) {
            float value = row < IUE_STATES ? scene->prior_info[row][column] : scene->prior_gradient_row[column];

            word = iue_triangle_word(row, column, &entry);
            stream->beat[first + word].value[entry] = iue_bits(value);
        }
    }
}

static void track_payload(iue_stream_t *stream, const iue_scene_t *scene)
{
    iue_beat_t *beat;
    int t;

    for (t = 0; t < IUE_TRACKS; t++) {
        const float *pa = scene->anchor_p[t];
        const float *qa = scene->anchor_q[t];
        const float *f = scene->feature[t];

        put(iue_stream_push(stream), pa[0], pa[1], pa[2], 0.0f);
        put(iue_stream_push(stream), qa[0], qa[1], qa[2], qa[3]);
        beat = iue_stream_push(stream);
        put(beat, f[0], f[1], f[2], 0.0f);
        beat->value[3] = scene->mask[t];
        iue_stream_push(stream);
    }
}

static void bearing_payload(iue_stream_t *stream, const iue_scene_t *scene)
{
    int n;

    for (n = 0; n < IUE_OBSERVATIONS; n += 2) {
        const float *a = scene->bearing[n];
        const float *b = scene->bearing[n + 1];

        put(iue_stream_push(stream), a[0], a[1], b[0], b[1]);
    }
}

void iue_packet_payload(iue_stream_t *stream, const iue_scene_t *scene, int type)
{
    switch (type) {
    case IUE_PACKET_POSES:
        pose_payload(stream, scene->q, scene->p);
        break;
    case IUE_PACKET_PRIOR_MEAN:
        pose_payload(stream, scene->prior_q, scene->prior_p);
        break;
    case IUE_PACKET_PRIOR_INFO:
        prior_info_payload(stream, scene);
        break;
    case IUE_PACKET_TRACKS:
        track_payload(stream, scene);
        break;
    case IUE_PACKET_BEARINGS:
        bearing_payload(stream, scene);
        break;
    default:
        break;
    }
}

void iue_packet_write(iue_stream_t *stream, const iue_scene_t *scene, int type)
{
    iue_packet_header(stream, type, iue_packet_length(type), scene->header_fill);
    iue_packet_payload(stream, scene, type);
    stream->beat[stream->count - 1].last = 1;
}

void iue_packet_window(iue_stream_t *stream, const iue_scene_t *scene, const int order[5])
{
    int i;

    for (i = 0; i < 5; i++)
        iue_packet_write(stream, scene, order[i]);
}

void iue_stream_in_reset(iue_stream_in_t *unit)
{
    memset(unit, 0, sizeof *unit);
}

static void store_payload(iue_mem_t *mem, int type, int index, const uint32_t value[4])
{
    int row;

    switch (type) {
    case IUE_PACKET_POSES:
    case IUE_PACKET_PRIOR_MEAN:
        row = (type == IUE_PACKET_PRIOR_MEAN ? 64 : 0) + 2 * index;
        memcpy(mem->pose[row], &value[0], 2 * sizeof value[0]);
        memcpy(mem->pose[row + 1], &value[2], 2 * sizeof value[0]);
        break;
    case IUE_PACKET_PRIOR_INFO:
        memcpy(mem->hess[IUE_PRIOR_WORD + index], value, 4 * sizeof value[0]);
        break;
    case IUE_PACKET_TRACKS:
        memcpy(mem->track[index], value, 4 * sizeof value[0]);
        break;
    case IUE_PACKET_BEARINGS:
        memcpy(mem->bear[2 * index], &value[0], 2 * sizeof value[0]);
        memcpy(mem->bear[2 * index + 1], &value[2], 2 * sizeof value[0]);
        break;
    default:
        break;
    }
}

static void reject(iue_stream_in_t *unit, int last)
{
    unit->error = 1;
    if (unit->type >= IUE_PACKET_POSES && unit->type <= IUE_PACKET_BEARINGS)
        unit->loaded &= ~(1u << (unit->type - 1));
    unit->open = 0;
    unit->dropping = !last;
}

int iue_stream_in_beat(iue_stream_in_t *unit, iue_mem_t *mem, const iue_beat_t *beat)
{
    /* drain a malformed packet */
    if (unit->dropping) {
        if (beat->last)
            unit->dropping = 0;
        return 0;
    }

    /* decode the header */
    if (!unit->open) {
        unit->type = (int)(beat->value[0] & 0xFF);
        unit->length = (int)(beat->value[0] >> 16);
        unit->count = 0;
        if (unit->length != iue_packet_length(unit->type) || beat->last) {
            reject(unit, beat->last);
            return 0;
        }
        unit->open = 1;
        return 0;
    }

    /* reject an early or late tlast */
    if (beat->last != (unit->count == unit->length - 1)) {
        reject(unit, beat->last);
        return 0;
    }

    store_payload(mem, unit->type, unit->count, beat->value);
    unit->count++;
    if (!beat->last)
        return 0;

    unit->open = 0;
    unit->loaded |= 1u << (unit->type - 1);
    if (unit->loaded != 0x1F)
        return 0;

    /* the run clears the loaded bits when it starts */
    unit->loaded = 0;
    return 1;
}

void iue_packet_output(iue_stream_t *stream, const iue_mem_t *mem, const iue_result_t *result)
{
    iue_beat_t *beat;
    int complete = result->code == 0;
    int k, t, w;

    iue_packet_header(stream, IUE_PACKET_RESULT, complete ? IUE_RESULT_PAYLOAD : 0, NULL);

    if (complete) {
        for (k = 0; k < IUE_CLONES; k++) {
            for (w = 0; w < 2; w++) {
                beat = iue_stream_push(stream);
                memcpy(&beat->value[0], mem->pose[4 * k + 2 * w], 2 * sizeof(uint32_t));
                memcpy(&beat->value[2], mem->pose[4 * k + 2 * w + 1], 2 * sizeof(uint32_t));
            }
        }
        for (t = 0; t < IUE_TRACKS; t++)
            memcpy(iue_stream_push(stream)->value, mem->track[4 * t + 2], 4 * sizeof(uint32_t));
        for (w = 0; w < IUE_FACTOR_WORDS; w++)
            memcpy(iue_stream_push(stream)->value, mem->hess[w], 4 * sizeof(uint32_t));
    }

    beat = iue_stream_push(stream);
    beat->last = 1;
    beat->value[0] = IUE_STATUS_TAG + (uint32_t)result->code;
    beat->value[1] = (uint32_t)result->index;
    beat->value[2] = (uint32_t)result->iterations_done;
    beat->value[3] = result->cycles_max;
}
