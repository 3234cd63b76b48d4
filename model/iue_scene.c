/* Synthetic window */
#include <string.h>

#include "iue_scene.h"

/* Only +, -, *, / and sqrt are used here, so the window is the same on every IEEE-754 host. */

typedef struct {
    uint64_t state;
} generator_t;

static uint64_t next_word(generator_t *generator)
{
    uint64_t z;

    generator->state += 0x9E3779B97F4A7C15ull;
    z = generator->state;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

/* Uniform in [-1, 1) */
static double uniform(generator_t *generator)
{
    return (double)(next_word(generator) >> 11) * (2.0 / 9007199254740992.0) - 1.0;
}

static int below(generator_t *generator, int count)
{
    return (int)((next_word(generator) >> 33) % (uint64_t)count);
}

static float quiet_nan(void)
{
    uint32_t bits = 0x7FC00000u;
    float value;

    memcpy(&value, &bits, sizeof value);
    return value;
}

static void quaternion_multiply(const double a[4], const double b[4], double out[4])
{
    double r[4];

    r[0] = a[0] * b[0] - a[1] * b[1] - a[2] * b[2] - a[3] * b[3];
    r[1] = a[0] * b[1] + a[1] * b[0] + a[2] * b[3] - a[3] * b[2];
    r[2] = a[0] * b[2] - a[1] * b[3] + a[2] * b[0] + a[3] * b[1];
    r[3] = a[0] * b[3] + a[1] * b[2] - a[2] * b[1] + a[3] * b[0];
    memcpy(out, r, sizeof r);
}

/* Exp of a rotation vector, by series, because libm's sin and cos differ between hosts */
static void quaternion_exp(const double v[3], double q[4])
{
    double half_squared = (v[0] * v[0] + v[1] * v[1] + v[2] * v[2]) / 4.0;
    double cosine = 0.0;
    double sine_ratio = 0.0;
    double term_cos = 1.0;
    double term_sin = 0.5;
    int n;

    for (n = 0; n < 10; n++) {
        cosine += term_cos;
        sine_ratio += term_sin;
        term_cos *= -half_squared / ((2.0 * n + 1.0) * (2.0 * n + 2.0));
        term_sin *= -half_squared / ((2.0 * n + 2.0) * (2.0 * n + 3.0));
    }
    q[0] = cosine;
    q[1] = v[0] * sine_ratio;
    q[2] = v[1] * sine_ratio;
    q[3] = v[2] * sine_ratio;
}

static void quaternion_matrix(const double q[4], double m[3][3])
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

/* Point in the camera frame of pose (q, p), that is R(q)^T (point - p) */
static void camera_point(const double q[4], const double p[3], const double point[3], double c[3])
{
    double m[3][3];
    double d[3];
    int i;

    quaternion_matrix(q, m);
    for (i = 0; i < 3; i++)
        d[i] = point[i] - p[i];
    for (i = 0; i < 3; i++)
        c[i] = m[0][i] * d[0] + m[1][i] * d[1] + m[2][i] * d[2];
}

static void perturb_rotation(generator_t *generator, const double q[4], double size, double out[4])
{
    double v[3];
    double delta[4];
    int i;

    for (i = 0; i < 3; i++)
        v[i] = size * uniform(generator);
    quaternion_exp(v, delta);
    quaternion_multiply(q, delta, out);
}

static void store_quaternion(const double q[4], float out[4])
{
    int i;

    for (i = 0; i < 4; i++)
        out[i] = (float)q[i];
}

static uint16_t partial_mask(generator_t *generator, int t)
{
    int length, start, bits, k;
    uint16_t mask;

    /* fixed corner cases */
    if (t % 9 == 4)
        return 0;
    if (t == 1)
        return 0x0003;
    if (t == 2)
        return 0x8001;
    if (t == 3)
        return 0x7FFF;
    if (t == 5)
        return 0xFFFE;

    /* scattered clones every fifth track */
    if (t % 5 == 0) {
        do {
            mask = (uint16_t)(next_word(generator) >> 48);
            bits = 0;
            for (k = 0; k < IUE_CLONES; k++)
                bits += mask >> k & 1;
        } while (bits < 2 || bits > 15);
        return mask;
    }

    /* otherwise a run of consecutive clones */
    length = 2 + below(generator, 14);
    start = below(generator, 17 - length);
    return (uint16_t)(((1u << length) - 1u) << start);
}

void iue_scene_make(iue_scene_t *scene, uint64_t seed, iue_scene_kind_t kind)
{
    generator_t generator = { seed };
    double slope[3], bend[3], turn[3], curl[3];
    double g[IUE_STATES][IUE_STATES];
    double prior_q[4];
    int k, t, i, j, m;

    memset(scene, 0, sizeof *scene);

    /* draw the trajectory shape */
    for (i = 0; i < 3; i++) {
        slope[i] = uniform(&generator);
        bend[i] = uniform(&generator);
        turn[i] = 0.08 * uniform(&generator);
        curl[i] = 0.04 * uniform(&generator);
    }

    /* place the true clones */
    for (k = 0; k < IUE_CLONES; k++) {
        double s = k / (double)(IUE_CLONES - 1);
        double v[3];

        scene->true_p[k][0] = 1.0 + 3.5 * s + 0.1 * bend[0] * s * (1.0 - s);
        scene->true_p[k][1] = 0.3 * slope[1] * s + 0.4 * bend[1] * s * (1.0 - s);
        scene->true_p[k][2] = 0.5 * (1.0 + slope[2]) * s * s + 0.1 * bend[2] * s;
        for (i = 0; i < 3; i++)
            v[i] = turn[i] * s + curl[i] * s * s;
        quaternion_exp(v, scene->true_q[k]);
    }

    /* place the landmarks in front of the cameras */
    for (t = 0; t < IUE_TRACKS; t++) {
        scene->true_point[t][0] = 2.75 + 2.25 * uniform(&generator);
        scene->true_point[t][1] = 1.5 * uniform(&generator);
        scene->true_point[t][2] = 6.5 + 2.5 * uniform(&generator);
    }

    /* pick the observing clones */
    for (t = 0; t < IUE_TRACKS; t++)
        scene->mask[t] = kind == IUE_SCENE_PARTIAL ? partial_mask(&generator, t) : 0xFFFF;

    /* perturb the clones into the estimate and the prior mean */
    for (k = 0; k < IUE_CLONES; k++) {
        double q[4];

        perturb_rotation(&generator, scene->true_q[k], 0.01, q);
        store_quaternion(q, scene->q[k]);
        perturb_rotation(&generator, scene->true_q[k], 0.003, prior_q);
        store_quaternion(prior_q, scene->prior_q[k]);
        for (i = 0; i < 3; i++) {
            scene->p[k][i] = (float)(scene->true_p[k][i] + 0.05 * uniform(&generator));
            scene->prior_p[k][i] = (float)(scene->true_p[k][i] + 0.01 * uniform(&generator));
        }
    }

    /* anchor every track at its first observing clone */
    for (t = 0; t < IUE_TRACKS; t++) {
        double anchor_q[4], anchor_p[3], c[3];
        int first = 0;

        while (first < IUE_CLONES - 1 && !(scene->mask[t] >> first & 1))
            first++;
        store_quaternion(scene->true_q[first], scene->anchor_q[t]);
        for (i = 0; i < 3; i++)
            scene->anchor_p[t][i] = (float)scene->true_p[first][i];
        for (i = 0; i < 4; i++)
            anchor_q[i] = scene->anchor_q[t][i];
        for (i = 0; i < 3; i++)
            anchor_p[i] = scene->anchor_p[t][i];

        camera_point(anchor_q, anchor_p, scene->true_point[t], c);
        scene->feature[t][0] = (float)(c[0] / c[2] * (1.0 + 0.03 * uniform(&generator)) + 0.005 * uniform(&generator));
        scene->feature[t][1] = (float)(c[1] / c[2] * (1.0 + 0.03 * uniform(&generator)) + 0.005 * uniform(&generator));
        scene->feature[t][2] = (float)(1.0 / c[2] * (1.0 + 0.03 * uniform(&generator)));
    }

    /* make a feature block whose information underflows to zero in FP32 */
    if (kind == IUE_SCENE_FEATURE_DEGENERATE) {
        t = IUE_SCENE_DEGENERATE_TRACK;
        scene->true_point[t][0] = 2.5;
        scene->true_point[t][1] = 0.25;
        scene->true_point[t][2] = 20.0;
        for (i = 0; i < 3; i++)
            scene->anchor_p[t][i] = (float)scene->true_point[t][i];
        scene->feature[t][0] = 0.125f;
        scene->feature[t][1] = -0.0625f;

        /* 2^63 keeps rho squared finite while 1/rho^2 is the smallest normal, so every product of two
           feature Jacobian entries flushes to zero whatever the order of operations */
        scene->feature[t][2] = 9223372036854775808.0f;
    }

    /* project the true landmarks through the true clones */
    for (t = 0; t < IUE_TRACKS; t++) {
        for (k = 0; k < IUE_CLONES; k++) {
            float *z = scene->bearing[16 * t + k];
            double c[3];

            if (!(scene->mask[t] >> k & 1)) {
                z[0] = quiet_nan();
                z[1] = quiet_nan();
                continue;
            }
            camera_point(scene->true_q[k], scene->true_p[k], scene->true_point[t], c);
            z[0] = (float)(c[0] / c[2] + 0.002 * uniform(&generator));
            z[1] = (float)(c[1] / c[2] + 0.002 * uniform(&generator));
        }
    }

    /* build the prior information as G G^T + 0.5 I with G block lower bidiagonal */
    memset(g, 0, sizeof g);
    for (k = 0; k < IUE_CLONES; k++) {
        for (i = 0; i < 6; i++) {
            for (j = 0; j < 6; j++) {
                double scale = i < 3 ? 2.0 : 1.4;

                g[6 * k + i][6 * k + j] = (i == j ? scale : 0.0) + 0.2 * uniform(&generator);
                if (k > 0)
                    g[6 * k + i][6 * (k - 1) + j] = 0.3 * uniform(&generator);
            }
        }
    }
    for (i = 0; i < IUE_STATES; i++) {
        for (j = 0; j <= i; j++) {
            double sum = i == j ? 0.5 : 0.0;

            for (m = 0; m < IUE_STATES; m++)
                sum += g[i][m] * g[j][m];
            scene->prior_info[i][j] = (float)sum;
            scene->prior_info[j][i] = (float)sum;
        }
    }

    /* fill what the engine ignores in the partial window with values that would show */
    if (kind == IUE_SCENE_PARTIAL) {
        scene->header_fill[0] = 0x3F800000u;
        scene->header_fill[1] = 0xDEADBEEFu;
        scene->header_fill[2] = 0x7FC00000u;
        for (j = 0; j < IUE_STATES; j++)
            scene->prior_gradient_row[j] = (float)(100.0 + j);
    } else {
        /* keep the ignored bearings finite in the full windows */
        for (t = 0; t < IUE_TRACKS; t++)
            for (k = 0; k < IUE_CLONES; k++)
                if (!(scene->mask[t] >> k & 1))
                    scene->bearing[16 * t + k][0] = scene->bearing[16 * t + k][1] = 0.0f;
    }

    /* break the window as asked */
    if (kind == IUE_SCENE_PIVOT_FAIL)
        scene->prior_info[IUE_SCENE_PIVOT_COLUMN][IUE_SCENE_PIVOT_COLUMN] = -50.0f;
    if (kind == IUE_SCENE_NAN)
        scene->bearing[16 * IUE_SCENE_NAN_TRACK + IUE_SCENE_NAN_CLONE][0] = quiet_nan();
}
