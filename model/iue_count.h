/* Lane FMA report */
#ifndef IUE_COUNT_H
#define IUE_COUNT_H

#include "iue_model.h"

/* Prints the lane FMAs by phase of iteration 2 at 4, 8 and 10 lanes; returns 1 when a self-check fails */
int iue_count_report(const iue_mem_t *window);

#endif
