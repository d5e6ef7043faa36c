#ifndef QPE_FP32_H
#define QPE_FP32_H

#include <stdint.h>

#define QPE_SIGN 0x80000000u
#define QPE_INF 0x7F800000u
#define QPE_NAN 0x7FC00000u
#define QPE_ONE 0x3F800000u
#define QPE_HALF 0x3F000000u
#define QPE_MINUS_ONE 0xBF800000u
#define QPE_MINUS_ZERO 0x80000000u

uint32_t qpe_fma(uint32_t a, uint32_t b, uint32_t c);
uint32_t qpe_div(uint32_t a, uint32_t b);
uint32_t qpe_sqrt(uint32_t a);

/* result flag of every unit: infinity or nan */
int qpe_nonfinite(uint32_t x);

/* comparisons on flushed operands, false for any nan */
int qpe_less(uint32_t a, uint32_t b);
int qpe_less_equal(uint32_t a, uint32_t b);
int qpe_is_nan(uint32_t x);
int qpe_is_positive_normal(uint32_t x);

#endif
