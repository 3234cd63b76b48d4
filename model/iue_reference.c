/* Double-precision reference */
#include <float.h>
#include <math.h>
#include <stdlib.h>
#include <string.h>

#include "iue_packet.h"
#include "iue_reference.h"

typedef struct {
    double hff[3][3];
    double hcf[IUE_CLONES][6][3];
    double gf[3];
    double inverse[3][3];
} track_block_t;

static double value(uint32_t bits)
{
    return (double)iue_float(bits);
}

static void load_pose(const iue_mem_t *mem, int row, double q[4], double p[3])
{
    q[0] = value(mem->pose[row][0]);
    q[1] = value(mem->pose[row][1]);
    q[2] = value(mem->pose[row + 1][0]);
    q[3] = value(mem->pose[row + 1][1]);
    p[0] = value(mem->pose[row + 2][0]);
    p[1] = value(mem->pose[row + 2][1]);
    p[2] = value(mem->pose[row + 3][0]);
}

void iue_reference_take_estimate(iue_reference_t *ref, const iue_mem_t *mem)
{
    int k, t, i;

    for (k = 0; k < IUE_CLONES; k++)
        load_pose(mem, 4 * k, ref->q[k], ref->p[k]);
    for (t = 0; t < IUE_TRACKS; t++)
        for (i = 0; i < 3; i++)
            ref->feature[t][i] = value(mem->track[4 * t + 2][i]);
}

void iue_reference_load(iue_reference_t *ref, const iue_mem_t *mem)
{
    int k, t, i, j, entry, word;

    memset(ref, 0, sizeof *ref);
    iue_reference_take_estimate(ref, mem);
    for (k = 0; k < IUE_CLONES; k++)
        load_pose(mem, 64 + 4 * k, ref->prior_q[k], ref->prior_p[k]);

    for (j = 0; j < IUE_STATES; j++) {
        for (i = j; i < IUE_STATES; i++) {
            word = iue_triangle_word(i, j, &entry);
            ref->info[i][j] = value(mem->hess[IUE_PRIOR_WORD + word][entry]);
            ref->info[j][i] = ref->info[i][j];
        }
    }

    for (t = 0; t < IUE_TRACKS; t++) {
        for (i = 0; i < 3; i++)
            ref->anchor_p[t][i] = value(mem->track[4 * t][i]);
        for (i = 0; i < 4; i++)
            ref->anchor_q[t][i] = value(mem->track[4 * t + 1][i]);
        ref->mask[t] = mem->track[4 * t + 2][3] & 0xFFFFu;
    }

    for (i = 0; i < IUE_OBSERVATIONS; i++) {
        ref->bearing[i][0] = value(mem->bear[i][0]);
        ref->bearing[i][1] = value(mem->bear[i][1]);
    }
}

static void rotation(const double q[4], double m[3][3])
{
    double w = q[0], x = q[1], y = q[2], z = q[3];

    m[0][0] = 1.0 - 2.0 * (y * y + z * z);
    m[0][1] = 2.0 * (x * y - w * z);
    m[0][2] = 2.0 * (x * z + w * y);
    m[1][0] = 2.0 * (x * y + w * z);
    m[1][1] = 1.0 - 2.0 * (x * x + z * z);
    m[1][2] = 2.0 * (y * z - w * x);
    m[2][0] = 2.0 * (x * z - w * y);
    m[2][1] = 2.0 * (y * z + w * x);
    m[2][2] = 1.0 - 2.0 * (x * x + y * y);
}

static void feature_point(const iue_reference_t *ref, int t, double f[3])
{
    double ra[3][3];
    const double *F = ref->feature[t];
    int i;

    rotation(ref->anchor_q[t], ra);
    for (i = 0; i < 3; i++)
        f[i] = ref->anchor_p[t][i] + (ra[i][0] * F[0] + ra[i][1] * F[1] + ra[i][2]) / F[2];
}

/* Residual and Jacobians of observation (t, k): clone part 2x6, feature part 2x3 */
static void observe(const iue_reference_t *ref, int t, int k, double r[2], double jc[2][6], double jf[2][3])
{
    double rk[3][3], ra[3][3], f[3], c[3], h[2], jh[2][3], jw[2][3], df[3][3];
    const double *F = ref->feature[t];
    const double *z = ref->bearing[16 * t + k];
    int i, j, m;

    rotation(ref->q[k], rk);
    rotation(ref->anchor_q[t], ra);
    feature_point(ref, t, f);

    /* project */
    for (i = 0; i < 3; i++)
        c[i] = rk[0][i] * (f[0] - ref->p[k][0]) + rk[1][i] * (f[1] - ref->p[k][1]) + rk[2][i] * (f[2] - ref->p[k][2]);
    h[0] = c[0] / c[2];
    h[1] = c[1] / c[2];
    r[0] = z[0] - h[0];
    r[1] = z[1] - h[1];

    /* differentiate the projection */
    jh[0][0] = 1.0 / c[2];
    jh[0][1] = 0.0;
    jh[0][2] = -h[0] / c[2];
    jh[1][0] = 0.0;
    jh[1][1] = 1.0 / c[2];
    jh[1][2] = -h[1] / c[2];

    /* rotation part, Jh [c]x */
    for (i = 0; i < 2; i++) {
        jc[i][0] = jh[i][1] * c[2] - jh[i][2] * c[1];
        jc[i][1] = -jh[i][0] * c[2] + jh[i][2] * c[0];
        jc[i][2] = jh[i][0] * c[1] - jh[i][1] * c[0];
    }

    /* position and world point parts */
    for (i = 0; i < 2; i++) {
        for (j = 0; j < 3; j++) {
            jw[i][j] = jh[i][0] * rk[j][0] + jh[i][1] * rk[j][1] + jh[i][2] * rk[j][2];
            jc[i][3 + j] = -jw[i][j];
        }
    }

    /* inverse-depth parameters */
    for (i = 0; i < 3; i++) {
        df[i][0] = ra[i][0] / F[2];
        df[i][1] = ra[i][1] / F[2];
        df[i][2] = -(ra[i][0] * F[0] + ra[i][1] * F[1] + ra[i][2]) / (F[2] * F[2]);
    }
    for (i = 0; i < 2; i++) {
        for (j = 0; j < 3; j++) {
            jf[i][j] = 0.0;
            for (m = 0; m < 3; m++)
                jf[i][j] += jw[i][m] * df[m][j];
        }
    }
}

/* Cholesky in place on the lower triangle, returns the failing column or -1 */
static int cholesky(double *a, int n, int stride, double *pivot)
{
    int i, j, k;

    for (j = 0; j < n; j++) {
        double d = a[j * stride + j];
        double root;

        if (pivot)
            pivot[j] = d;

        /* values below the smallest normal flush to zero in the engine */
        if (!(d >= FLT_MIN))
            return j;
        root = sqrt(d);
        a[j * stride + j] = root;
        for (i = j + 1; i < n; i++)
            a[i * stride + j] /= root;
        for (k = j + 1; k < n; k++)
            for (i = k; i < n; i++)
                a[i * stride + k] -= a[i * stride + j] * a[k * stride + j];
    }
    return -1;
}

static void error_state(const iue_reference_t *ref, int k, double e[6])
{
    const double *a = ref->prior_q[k];
    const double *b = ref->q[k];
    double w = a[0] * b[0] + a[1] * b[1] + a[2] * b[2] + a[3] * b[3];
    double twice = w > 0.0 ? 2.0 : w < 0.0 ? -2.0 : 0.0;
    int i;

    /*
     * 2 sgn(w) vec(q_prior^-1 (x) q) with the conjugate as the inverse, w the scalar part, so that either sign
     * of each quaternion gives the same error
     */
    e[0] = twice * (a[0] * b[1] - a[1] * b[0] - a[2] * b[3] + a[3] * b[2]);
    e[1] = twice * (a[0] * b[2] + a[1] * b[3] - a[2] * b[0] - a[3] * b[1]);
    e[2] = twice * (a[0] * b[3] - a[1] * b[2] + a[2] * b[1] - a[3] * b[0]);
    for (i = 0; i < 3; i++)
        e[3 + i] = ref->p[k][i] - ref->prior_p[k][i];
}

double iue_reference_cost(const iue_reference_t *ref)
{
    double e[IUE_STATES];
    double cost = 0.0;
    double r[2], jc[2][6], jf[2][3];
    int t, k, i, j;

    for (t = 0; t < IUE_TRACKS; t++) {
        for (k = 0; k < IUE_CLONES; k++) {
            if (!(ref->mask[t] >> k & 1))
                continue;
            observe(ref, t, k, r, jc, jf);
            cost += r[0] * r[0] + r[1] * r[1];
        }
    }

    for (k = 0; k < IUE_CLONES; k++)
        error_state(ref, k, &e[6 * k]);
    for (i = 0; i < IUE_STATES; i++)
        for (j = 0; j < IUE_STATES; j++)
            cost += e[i] * ref->info[i][j] * e[j];
    return cost;
}

static int finite_all(const double *x, int n)
{
    int i;

    for (i = 0; i < n; i++)
        if (!isfinite(x[i]))
            return 0;
    return 1;
}

int iue_reference_iterate(iue_reference_t *ref, int *index)
{
    static double h[IUE_STATES][IUE_STATES];
    double g[IUE_STATES], e[IUE_STATES];
    double r[2], jc[2][6], jf[2][3];
    track_block_t *block = calloc(IUE_TRACKS, sizeof *block);
    int t, k, l, i, j, m, column;

    memset(h, 0, sizeof h);
    memset(g, 0, sizeof g);
    *index = 0;

    /* relinearize and eliminate each track */
    for (t = 0; t < IUE_TRACKS; t++) {
        track_block_t *b = &block[t];
        double lf[3][3];

        if (!ref->mask[t])
            continue;

        for (k = 0; k < IUE_CLONES; k++) {
            if (!(ref->mask[t] >> k & 1))
                continue;
            observe(ref, t, k, r, jc, jf);
            for (i = 0; i < 6; i++) {
                for (j = 0; j < 6; j++)
                    h[6 * k + i][6 * k + j] += jc[0][i] * jc[0][j] + jc[1][i] * jc[1][j];
                for (j = 0; j < 3; j++)
                    b->hcf[k][i][j] += jc[0][i] * jf[0][j] + jc[1][i] * jf[1][j];
                g[6 * k + i] += jc[0][i] * r[0] + jc[1][i] * r[1];
            }
            for (i = 0; i < 3; i++) {
                for (j = 0; j < 3; j++)
                    b->hff[i][j] += jf[0][i] * jf[0][j] + jf[1][i] * jf[1][j];
                b->gf[i] += jf[0][i] * r[0] + jf[1][i] * r[1];
            }
        }

        /* invert the feature block through its factor */
        memcpy(lf, b->hff, sizeof lf);
        if (cholesky(&lf[0][0], 3, 3, NULL) >= 0) {
            *index = t;
            free(block);
            return 2;
        }
        for (j = 0; j < 3; j++) {
            double x[3];

            for (i = 0; i < 3; i++) {
                x[i] = i == j ? 1.0 : 0.0;
                for (m = 0; m < i; m++)
                    x[i] -= lf[i][m] * x[m];
                x[i] /= lf[i][i];
            }
            for (i = 2; i >= 0; i--) {
                for (m = i + 1; m < 3; m++)
                    x[i] -= lf[m][i] * x[m];
                x[i] /= lf[i][i];
            }
            for (i = 0; i < 3; i++)
                b->inverse[i][j] = x[i];
        }

        /* Schur complement into the reduced system */
        for (k = 0; k < IUE_CLONES; k++) {
            double w[6][3];

            if (!(ref->mask[t] >> k & 1))
                continue;
            for (i = 0; i < 6; i++)
                for (j = 0; j < 3; j++)
                    w[i][j] = b->hcf[k][i][0] * b->inverse[0][j] + b->hcf[k][i][1] * b->inverse[1][j]
                              + b->hcf[k][i][2] * b->inverse[2][j];
            for (i = 0; i < 6; i++)
                g[6 * k + i] -= w[i][0] * b->gf[0] + w[i][1] * b->gf[1] + w[i][2] * b->gf[2];
            for (l = 0; l < IUE_CLONES; l++) {
                if (!(ref->mask[t] >> l & 1))
                    continue;
                for (i = 0; i < 6; i++)
                    for (j = 0; j < 6; j++)
                        h[6 * k + i][6 * l + j] -= w[i][0] * b->hcf[l][j][0] + w[i][1] * b->hcf[l][j][1]
                                                   + w[i][2] * b->hcf[l][j][2];
            }
        }
    }

    /* add the prior */
    for (k = 0; k < IUE_CLONES; k++)
        error_state(ref, k, &e[6 * k]);
    for (i = 0; i < IUE_STATES; i++) {
        for (j = 0; j < IUE_STATES; j++) {
            h[i][j] += ref->info[i][j];
            g[i] -= ref->info[i][j] * e[j];
        }
    }
    if (!finite_all(&h[0][0], IUE_STATES * IUE_STATES) || !finite_all(g, IUE_STATES)) {
        *index = -1;
        free(block);
        return 3;
    }

    /* factor and both solves */
    column = cholesky(&h[0][0], IUE_STATES, IUE_STATES, ref->pivot);
    if (column >= 0) {
        *index = column;
        free(block);
        return 1;
    }
    for (i = 0; i < IUE_STATES; i++) {
        ref->solved[i] = g[i];
        for (m = 0; m < i; m++)
            ref->solved[i] -= h[i][m] * ref->solved[m];
        ref->solved[i] /= h[i][i];
    }
    for (i = IUE_STATES - 1; i >= 0; i--) {
        ref->step[i] = ref->solved[i];
        for (m = i + 1; m < IUE_STATES; m++)
            ref->step[i] -= h[m][i] * ref->step[m];
        ref->step[i] /= h[i][i];
    }
    memcpy(ref->factor, h, sizeof h);

    /* recover the features and update */
    for (t = 0; t < IUE_TRACKS; t++) {
        track_block_t *b = &block[t];
        double v[3];

        if (!ref->mask[t])
            continue;
        memcpy(v, b->gf, sizeof v);
        for (k = 0; k < IUE_CLONES; k++) {
            if (!(ref->mask[t] >> k & 1))
                continue;
            for (j = 0; j < 3; j++)
                for (i = 0; i < 6; i++)
                    v[j] -= b->hcf[k][i][j] * ref->step[6 * k + i];
        }
        for (i = 0; i < 3; i++)
            ref->feature[t][i] += b->inverse[i][0] * v[0] + b->inverse[i][1] * v[1] + b->inverse[i][2] * v[2];
    }
    for (k = 0; k < IUE_CLONES; k++) {
        const double *dx = &ref->step[6 * k];
        double *q = ref->q[k];
        double d[4] = { 1.0, dx[0] / 2.0, dx[1] / 2.0, dx[2] / 2.0 };
        double n[4], norm;

        n[0] = q[0] * d[0] - q[1] * d[1] - q[2] * d[2] - q[3] * d[3];
        n[1] = q[0] * d[1] + q[1] * d[0] + q[2] * d[3] - q[3] * d[2];
        n[2] = q[0] * d[2] - q[1] * d[3] + q[2] * d[0] + q[3] * d[1];
        n[3] = q[0] * d[3] + q[1] * d[2] - q[2] * d[1] + q[3] * d[0];
        norm = sqrt(n[0] * n[0] + n[1] * n[1] + n[2] * n[2] + n[3] * n[3]);
        for (i = 0; i < 4; i++)
            q[i] = n[i] / norm;
        for (i = 0; i < 3; i++)
            ref->p[k][i] += dx[3 + i];
    }
    free(block);

    /* an inactive track keeps whatever it was sent */
    for (t = 0; t < IUE_TRACKS; t++)
        if (ref->mask[t] && !finite_all(ref->feature[t], 3)) {
            *index = -1;
            return 3;
        }
    if (!finite_all(ref->step, IUE_STATES)) {
        *index = -1;
        return 3;
    }
    return 0;
}

static double norm(const double *x, int n)
{
    double sum = 0.0;
    int i;

    for (i = 0; i < n; i++)
        sum += x[i] * x[i];
    return sqrt(sum);
}

static double distance(const double *a, const double *b, int n)
{
    double sum = 0.0;
    int i;

    for (i = 0; i < n; i++)
        sum += (a[i] - b[i]) * (a[i] - b[i]);
    return sqrt(sum);
}

static double larger(double a, double b)
{
    return a > b ? a : b;
}

void iue_reference_compare(const iue_reference_t *ref, const iue_reference_t *start, const iue_mem_t *mem,
                           iue_agreement_t *agreement)
{
    iue_reference_t *engine = malloc(sizeof *engine);
    double clone_difference = 0.0, clone_step = 0.0;
    double feature_difference = 0.0, feature_step = 0.0;
    double column_largest, d;
    int k, t, i, j, entry, word;

    memset(agreement, 0, sizeof *agreement);
    memcpy(engine, ref, sizeof *engine);
    iue_reference_take_estimate(engine, mem);

    /* compare the clones */
    for (k = 0; k < IUE_CLONES; k++) {
        agreement->clone = larger(agreement->clone, distance(engine->q[k], ref->q[k], 4) / norm(ref->q[k], 4));
        agreement->clone = larger(agreement->clone, distance(engine->p[k], ref->p[k], 3) / norm(ref->p[k], 3));
        clone_difference += pow(distance(engine->q[k], ref->q[k], 4), 2) + pow(distance(engine->p[k], ref->p[k], 3), 2);
        clone_step += pow(distance(start->q[k], ref->q[k], 4), 2) + pow(distance(start->p[k], ref->p[k], 3), 2);
    }
    agreement->clone_step = sqrt(clone_difference / clone_step);

    /* compare the features and hold the inactive ones */
    agreement->unchanged = 1;
    for (t = 0; t < IUE_TRACKS; t++) {
        if (!ref->mask[t]) {
            for (i = 0; i < 3; i++)
                if (mem->track[4 * t + 2][i] != iue_bits((float)start->feature[t][i]))
                    agreement->unchanged = 0;
            continue;
        }
        d = distance(engine->feature[t], ref->feature[t], 3);
        agreement->feature = larger(agreement->feature, d / norm(ref->feature[t], 3));
        feature_difference += d * d;
        feature_step += pow(distance(start->feature[t], ref->feature[t], 3), 2);
    }
    agreement->feature_step = feature_step > 0.0 ? sqrt(feature_difference / feature_step) : 0.0;

    /* compare the factor columns and the gradient row */
    column_largest = 0.0;
    for (j = 0; j < IUE_STATES; j++) {
        column_largest = 0.0;
        for (i = j + 1; i < IUE_STATES; i++)
            column_largest = larger(column_largest, fabs(ref->factor[i][j]));
        for (i = j + 1; i < IUE_STATES && column_largest > 0.0; i++) {
            word = iue_triangle_word(i, j, &entry);
            d = fabs(value(mem->hess[word][entry]) - ref->factor[i][j]) / column_largest;
            agreement->factor = larger(agreement->factor, d);
        }
        word = iue_triangle_word(j, j, &entry);
        d = value(mem->hess[word][entry]);
        agreement->diagonal = larger(agreement->diagonal, fabs(d - ref->pivot[j]) / ref->pivot[j]);
        agreement->diagonal_root = larger(agreement->diagonal_root, fabs(d - ref->factor[j][j]) / ref->factor[j][j]);
    }
    /* Compare the gradient row in absolute terms, because it shrinks to rounding noise as the run converges. */
    for (j = 0; j < IUE_STATES; j++) {
        word = iue_triangle_word(IUE_STATES, j, &entry);
        agreement->solved = larger(agreement->solved, fabs(value(mem->hess[word][entry]) - ref->solved[j]));
        agreement->solved_largest = larger(agreement->solved_largest, fabs(ref->solved[j]));
    }
    free(engine);
}
