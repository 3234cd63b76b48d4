// Random microprograms for the engine test

#ifndef RANDOM_PROGRAM_H
#define RANDOM_PROGRAM_H

#include <cstdint>
#include <vector>

extern "C" {
#include "iue_isa.h"
}

// With loaded_only, loads read only what the input packets write
std::vector<iue_instr_t> random_program(uint64_t seed, int lanes, bool loaded_only = false);

#endif
