/* Stream packets */
#ifndef IUE_PACKET_H
#define IUE_PACKET_H

#include <stdint.h>

#include "iue_model.h"
#include "iue_scene.h"

enum {
    IUE_PACKET_POSES = 0x01,
    IUE_PACKET_PRIOR_MEAN = 0x02,
    IUE_PACKET_PRIOR_INFO = 0x03,
    IUE_PACKET_TRACKS = 0x04,
    IUE_PACKET_BEARINGS = 0x05,
    IUE_PACKET_RESULT = 0x81
};

#define IUE_FACTOR_WORDS 1224
#define IUE_PRIOR_WORD 1536
#define IUE_RESULT_PAYLOAD 1320
#define IUE_STATUS_TAG 0x5EA10000u

typedef struct {
    int last;
    uint32_t value[4];
} iue_beat_t;

typedef struct {
    iue_beat_t *beat;
    int count;
    int capacity;
} iue_stream_t;

/* Input stream unit state */
typedef struct {
    int open;
    int dropping;
    int type;
    int length;
    int count;
    unsigned loaded;
    int error;
} iue_stream_in_t;

/* packed triangle */
int iue_triangle_start(int column);
int iue_triangle_word(int row, int column, int *entry);

/* beat lists */
void iue_stream_init(iue_stream_t *stream);
void iue_stream_free(iue_stream_t *stream);
iue_beat_t *iue_stream_push(iue_stream_t *stream);
void iue_stream_append(iue_stream_t *stream, const iue_stream_t *tail);

/* input packets */
int iue_packet_length(int type);
void iue_packet_header(iue_stream_t *stream, int type, int length, const uint32_t fill[3]);
void iue_packet_payload(iue_stream_t *stream, const iue_scene_t *scene, int type);
void iue_packet_write(iue_stream_t *stream, const iue_scene_t *scene, int type);
void iue_packet_window(iue_stream_t *stream, const iue_scene_t *scene, const int order[5]);

/* input stream unit, returns 1 when the beat completes the window */
void iue_stream_in_reset(iue_stream_in_t *unit);
int iue_stream_in_beat(iue_stream_in_t *unit, iue_mem_t *mem, const iue_beat_t *beat);

/* output packet */
void iue_packet_output(iue_stream_t *stream, const iue_mem_t *mem, const iue_result_t *result);

uint32_t iue_bits(float value);
float iue_float(uint32_t bits);

#endif
