#ifndef QPE_MODEL_H
#define QPE_MODEL_H

#include <stdint.h>

#define QPE_MEMORY_WORDS 256
#define QPE_MAX_STAGES 16
#define QPE_MAX_STATES 8
#define QPE_MAX_INPUTS 4
#define QPE_MAX_ENTRIES 12
#define QPE_MAX_RESULT_WORDS (QPE_MAX_STAGES * QPE_MAX_ENTRIES + 7)

enum qpe_outcome {
    QPE_NONE = 0,
    QPE_CONVERGED = 1,
    QPE_ITERATION_LIMIT = 2,
    QPE_LINE_SEARCH_FAILED = 3,
    QPE_ABORTED = 4,
    QPE_INVALID = 5
};

/* status register fields */
#define QPE_STATUS_BUSY (1u << 3)
#define QPE_STATUS_NONFINITE (1u << 4)
#define QPE_STATUS_DROPPED (1u << 5)
#define QPE_STATUS_INCOMPLETE (1u << 6)
#define QPE_STATUS_WARM_FALLBACK (1u << 7)
#define QPE_STATUS_PIVOT_REPLACED (1u << 8)
#define QPE_STATUS_WORDS_MASK (0x7FFu << 16)

/* result word indices */
#define QPE_INDEX_STATUS 0xF0
#define QPE_INDEX_ITERATIONS 0xF1
#define QPE_INDEX_TRIALS 0xF2
#define QPE_INDEX_PIVOT_FLAGS 0xF3
#define QPE_INDEX_GMAX 0xF4
#define QPE_INDEX_DUAL 0xF5
#define QPE_INDEX_SOLVE_CYCLES 0xF6

struct qpe_parameters {
    uint32_t size;
    uint32_t iter_limit;
    uint32_t grad_tol;
    uint32_t armijo_c;
    uint32_t pivot_floor;
};

/* engine state that survives between solves until a core reset */
struct qpe_engine_state {
    uint32_t lambda[QPE_MAX_STAGES][QPE_MAX_STATES];
    int duals_valid;
    uint32_t duals_size;
};

struct qpe_result_word {
    unsigned index;
    uint32_t data;
};

struct qpe_result {
    int outcome;
    uint32_t status;
    uint32_t iterations;
    uint32_t trials;
    uint32_t pivot_flags;
    uint32_t gmax;
    uint32_t dual;
    int word_count;
    struct qpe_result_word words[QPE_MAX_RESULT_WORDS];
};

void qpe_engine_reset(struct qpe_engine_state *state);

void qpe_solve(const uint64_t stage0[QPE_MEMORY_WORDS], const uint64_t stage1[QPE_MEMORY_WORDS],
               const struct qpe_parameters *parameters, int warm, int dropped,
               struct qpe_engine_state *state, struct qpe_result *result);

/* value addressing of the stage memories */
uint32_t qpe_read_value(const uint64_t memory[QPE_MEMORY_WORDS], unsigned value_index);
void qpe_write_value(uint64_t memory[QPE_MEMORY_WORDS], unsigned value_index, uint32_t bits);
unsigned qpe_stage_value(int stage, int vector, int entry);

enum qpe_stage_vector { QPE_VECTOR_H = 0, QPE_VECTOR_G = 1, QPE_VECTOR_LO = 2, QPE_VECTOR_HI = 3 };

#define QPE_VALUE_A(i, j) (8u * (i) + (j))
#define QPE_VALUE_B(i, j) (64u + 4u * (i) + (j))
#define QPE_VALUE_C(i) (96u + (i))

#define QPE_SIZE_N(size) ((int)((size) & 0x1F))
#define QPE_SIZE_NX(size) ((int)(((size) >> 8) & 0xF))
#define QPE_SIZE_NU(size) ((int)(((size) >> 16) & 0x7))
#define QPE_SIZE(n, nx, nu) ((uint32_t)(n) | (uint32_t)(nx) << 8 | (uint32_t)(nu) << 16)

#endif
