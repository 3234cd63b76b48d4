// Random microprograms for the engine 2 test

#ifndef RANDOM_PROGRAM2_H
#define RANDOM_PROGRAM2_H

#include <cstdint>
#include <vector>

extern "C" {
#include "iue_isa.h"
}

// Programs for the 32-entry register file, with the skew bit, lane reciprocals and split accesses
// With stream_loop, each iteration also holds a loop whose last word follows a STREAM word.
std::vector<iue_instr_t> random_program2(uint64_t seed, int lanes, bool loaded_only = false, bool stream_loop = false);

#endif
