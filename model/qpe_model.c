#include <string.h>

#include "fp32.h"
#include "qpe_model.h"

struct clip_state {
    uint32_t z[QPE_MAX_STAGES][QPE_MAX_ENTRIES];
    int active[QPE_MAX_STAGES][QPE_MAX_ENTRIES];
    uint32_t grad[QPE_MAX_STAGES][QPE_MAX_STATES];
    uint32_t dual;
    uint32_t gmax;
};

struct problem {
    int n;
    int nx;
    int nu;
    int nz;
    uint32_t a[QPE_MAX_STATES][QPE_MAX_STATES];
    uint32_t b[QPE_MAX_STATES][QPE_MAX_INPUTS];
    uint32_t c[QPE_MAX_STATES];
    uint32_t h[QPE_MAX_STAGES][QPE_MAX_ENTRIES];
    uint32_t g[QPE_MAX_STAGES][QPE_MAX_ENTRIES];
    uint32_t lo[QPE_MAX_STAGES][QPE_MAX_ENTRIES];
    uint32_t hi[QPE_MAX_STAGES][QPE_MAX_ENTRIES];
    uint32_t hinv[QPE_MAX_STAGES][QPE_MAX_ENTRIES];
};

struct factor {
    uint32_t d[QPE_MAX_STAGES][QPE_MAX_STATES][QPE_MAX_STATES];
    uint32_t e[QPE_MAX_STAGES][QPE_MAX_STATES][QPE_MAX_STATES];
    uint32_t y[QPE_MAX_STAGES][QPE_MAX_STATES];
    uint32_t step[QPE_MAX_STAGES][QPE_MAX_STATES];
};

struct solver {
    struct problem problem;
    struct factor factor;
    uint32_t pivot_floor;
    int nonfinite;
    uint32_t pivot_count;
};

uint32_t qpe_read_value(const uint64_t memory[QPE_MEMORY_WORDS], unsigned value_index)
{
    uint64_t word = memory[(value_index >> 1) & 0xFF];
    return (uint32_t)((value_index & 1) ? word >> 32 : word);
}

void qpe_write_value(uint64_t memory[QPE_MEMORY_WORDS], unsigned value_index, uint32_t bits)
{
    uint64_t *word = &memory[(value_index >> 1) & 0xFF];
    if (value_index & 1)
        *word = (*word & 0x00000000FFFFFFFFull) | (uint64_t)bits << 32;
    else
        *word = (*word & 0xFFFFFFFF00000000ull) | bits;
}

unsigned qpe_stage_value(int stage, int vector, int entry)
{
    return 128u + 48u * (unsigned)(stage / 2) + 12u * (unsigned)vector + (unsigned)entry;
}

void qpe_engine_reset(struct qpe_engine_state *state)
{
    memset(state, 0, sizeof *state);
}

/* arithmetic units */

static uint32_t fma_unit(struct solver *solver, uint32_t a, uint32_t b, uint32_t c)
{
    uint32_t result = qpe_fma(a, b, c);
    solver->nonfinite |= qpe_nonfinite(result);
    return result;
}

static uint32_t div_unit(struct solver *solver, uint32_t a, uint32_t b)
{
    uint32_t result = qpe_div(a, b);
    solver->nonfinite |= qpe_nonfinite(result);
    return result;
}

static uint32_t sqrt_unit(struct solver *solver, uint32_t a)
{
    uint32_t result = qpe_sqrt(a);
    solver->nonfinite |= qpe_nonfinite(result);
    return result;
}

static uint32_t negate(uint32_t x)
{
    return x ^ QPE_SIGN;
}

static uint32_t flushed(uint32_t x)
{
    return (x & QPE_INF) == 0 ? x & QPE_SIGN : x;
}

static uint32_t mab(const struct problem *problem, int row, int column)
{
    if (column < problem->nx)
        return problem->a[row][column];
    return problem->b[row][column - problem->nx];
}

/* setup */

static void read_problem(struct problem *problem, const uint64_t *stage0, const uint64_t *stage1)
{
    for (int i = 0; i < problem->nx; i++) {
        for (int j = 0; j < problem->nx; j++)
            problem->a[i][j] = qpe_read_value(stage0, QPE_VALUE_A(i, j));
        for (int j = 0; j < problem->nu; j++)
            problem->b[i][j] = qpe_read_value(stage0, QPE_VALUE_B(i, j));
        problem->c[i] = qpe_read_value(stage0, QPE_VALUE_C(i));
    }

    for (int k = 0; k < problem->n; k++) {
        const uint64_t *memory = (k & 1) ? stage1 : stage0;
        for (int i = 0; i < problem->nz; i++) {
            problem->h[k][i] = qpe_read_value(memory, qpe_stage_value(k, QPE_VECTOR_H, i));
            problem->g[k][i] = qpe_read_value(memory, qpe_stage_value(k, QPE_VECTOR_G, i));
            problem->lo[k][i] = qpe_read_value(memory, qpe_stage_value(k, QPE_VECTOR_LO, i));
            problem->hi[k][i] = qpe_read_value(memory, qpe_stage_value(k, QPE_VECTOR_HI, i));
        }
    }
}

static int problem_valid(const struct problem *problem, const struct qpe_parameters *parameters)
{
    if (!qpe_is_positive_normal(parameters->pivot_floor))
        return 0;
    if (qpe_nonfinite(parameters->grad_tol) || qpe_nonfinite(parameters->armijo_c))
        return 0;

    for (int k = 0; k < problem->n; k++) {
        for (int i = 0; i < problem->nz; i++) {
            if (!qpe_is_positive_normal(problem->h[k][i]))
                return 0;
            if (qpe_nonfinite(problem->g[k][i]) || qpe_nonfinite(problem->lo[k][i])
                || qpe_nonfinite(problem->hi[k][i]))
                return 0;
            if (qpe_less(problem->hi[k][i], problem->lo[k][i]))
                return 0;
        }
    }

    for (int i = 0; i < problem->nx; i++) {
        for (int j = 0; j < problem->nx; j++)
            if (qpe_nonfinite(problem->a[i][j]))
                return 0;
        for (int j = 0; j < problem->nu; j++)
            if (qpe_nonfinite(problem->b[i][j]))
                return 0;
        if (qpe_nonfinite(problem->c[i]))
            return 0;
    }
    return 1;
}

/* clip pass */

static void clip_pass(struct solver *solver, uint32_t lambda[QPE_MAX_STAGES][QPE_MAX_STATES],
                      struct clip_state *clip)
{
    const struct problem *problem = &solver->problem;
    int n = problem->n;
    int nx = problem->nx;
    int nu = problem->nu;
    int nz = problem->nz;

    memset(clip, 0, sizeof *clip);

    /* primal and active set */
    for (int k = 0; k < n; k++) {
        for (int i = 0; i < nz; i++) {
            uint32_t q = problem->g[k][i];
            if (k >= 1 && i < nx)
                q = fma_unit(solver, lambda[k][i], QPE_MINUS_ONE, q);
            if (k <= n - 2)
                for (int j = 0; j < nx; j++)
                    q = fma_unit(solver, mab(problem, j, i), lambda[k + 1][j], q);

            uint32_t v = fma_unit(solver, negate(problem->hinv[k][i]), q, QPE_MINUS_ZERO);
            if (qpe_less(v, problem->lo[k][i])) {
                clip->z[k][i] = flushed(problem->lo[k][i]);
                clip->active[k][i] = 1;
            } else if (qpe_less(problem->hi[k][i], v)) {
                clip->z[k][i] = flushed(problem->hi[k][i]);
                clip->active[k][i] = 1;
            } else {
                clip->z[k][i] = v;
                clip->active[k][i] = 0;
            }
        }
    }

    /* dual gradient */
    for (int k = 1; k < n; k++) {
        for (int i = 0; i < nx; i++) {
            uint32_t r = problem->c[i];
            for (int j = 0; j < nx; j++)
                r = fma_unit(solver, problem->a[i][j], clip->z[k - 1][j], r);
            for (int j = 0; j < nu; j++)
                r = fma_unit(solver, problem->b[i][j], clip->z[k - 1][nx + j], r);
            r = fma_unit(solver, clip->z[k][i], QPE_MINUS_ONE, r);
            clip->grad[k][i] = r;
        }
    }

    /* dual function, summed by stage */
    uint32_t part[QPE_MAX_STAGES];
    for (int k = 0; k < n; k++) {
        uint32_t e = QPE_MINUS_ZERO;
        for (int i = 0; i < nz; i++) {
            uint32_t h = fma_unit(solver, problem->h[k][i], clip->z[k][i], QPE_MINUS_ZERO);
            uint32_t w = fma_unit(solver, QPE_HALF, h, problem->g[k][i]);
            e = fma_unit(solver, w, clip->z[k][i], e);
        }
        if (k >= 1)
            for (int i = 0; i < nx; i++)
                e = fma_unit(solver, lambda[k][i], clip->grad[k][i], e);
        part[k] = e;
    }
    clip->dual = QPE_MINUS_ZERO;
    for (int k = 0; k < n; k++)
        clip->dual = fma_unit(solver, part[k], QPE_ONE, clip->dual);

    /* gradient norm */
    clip->gmax = 0;
    for (int k = 1; k < n; k++) {
        for (int i = 0; i < nx; i++) {
            uint32_t magnitude = clip->grad[k][i] & ~QPE_SIGN;
            if (qpe_is_nan(magnitude)) {
                clip->gmax = QPE_NAN;
                return;
            }
            if (qpe_less(clip->gmax, magnitude))
                clip->gmax = magnitude;
        }
    }
}

/* assembly, factorisation and substitution */

static uint32_t kept_hinv(const struct solver *solver, const struct clip_state *clip, int k, int i)
{
    return clip->active[k][i] ? 0 : solver->problem.hinv[k][i];
}

static void assemble(struct solver *solver, const struct clip_state *clip)
{
    const struct problem *problem = &solver->problem;
    struct factor *factor = &solver->factor;
    int n = problem->n;
    int nx = problem->nx;
    int nz = problem->nz;

    for (int k = 1; k < n; k++) {
        uint32_t w[QPE_MAX_STATES][QPE_MAX_ENTRIES];
        for (int i = 0; i < nx; i++)
            for (int m = 0; m < nz; m++)
                w[i][m] = fma_unit(solver, mab(problem, i, m), kept_hinv(solver, clip, k - 1, m),
                                   QPE_MINUS_ZERO);

        for (int i = 0; i < nx; i++) {
            for (int j = 0; j <= i; j++) {
                uint32_t s = (i == j) ? kept_hinv(solver, clip, k, i) : QPE_MINUS_ZERO;
                for (int m = 0; m < nz; m++)
                    s = fma_unit(solver, w[i][m], mab(problem, j, m), s);
                factor->d[k][i][j] = s;
            }
        }

        if (k <= n - 2)
            for (int i = 0; i < nx; i++)
                for (int j = 0; j < nx; j++)
                    factor->e[k][i][j] = fma_unit(solver, negate(problem->a[i][j]),
                                                  kept_hinv(solver, clip, k, j), QPE_MINUS_ZERO);
    }
}

static void factorise(struct solver *solver)
{
    struct factor *factor = &solver->factor;
    int n = solver->problem.n;
    int nx = solver->problem.nx;

    for (int k = 1; k < n; k++) {
        uint32_t (*l)[QPE_MAX_STATES] = factor->d[k];

        /* update with the factored block above */
        if (k >= 2) {
            uint32_t (*f)[QPE_MAX_STATES] = factor->e[k - 1];
            for (int i = 0; i < nx; i++) {
                for (int j = 0; j <= i; j++) {
                    uint32_t s = l[i][j];
                    for (int m = 0; m < nx; m++)
                        s = fma_unit(solver, negate(f[i][m]), f[j][m], s);
                    l[i][j] = s;
                }
            }
        }

        /* columns */
        for (int j = 0; j < nx; j++) {
            uint32_t p = l[j][j];
            for (int m = 0; m < j; m++)
                p = fma_unit(solver, negate(l[j][m]), l[j][m], p);
            if (!qpe_less_equal(solver->pivot_floor, p)) {
                p = solver->pivot_floor;
                solver->pivot_count++;
            }
            uint32_t r = div_unit(solver, QPE_ONE, sqrt_unit(solver, p));
            l[j][j] = r;

            for (int i = j + 1; i < nx; i++) {
                uint32_t s = l[i][j];
                for (int m = 0; m < j; m++)
                    s = fma_unit(solver, negate(l[i][m]), l[j][m], s);
                l[i][j] = fma_unit(solver, s, r, QPE_MINUS_ZERO);
            }

            if (k <= n - 2) {
                uint32_t (*e)[QPE_MAX_STATES] = factor->e[k];
                for (int i = 0; i < nx; i++) {
                    uint32_t s = e[i][j];
                    for (int m = 0; m < j; m++)
                        s = fma_unit(solver, negate(e[i][m]), l[j][m], s);
                    e[i][j] = fma_unit(solver, s, r, QPE_MINUS_ZERO);
                }
            }
        }
    }
}

static uint32_t substitute(struct solver *solver, const struct clip_state *clip)
{
    struct factor *factor = &solver->factor;
    int n = solver->problem.n;
    int nx = solver->problem.nx;

    /* forward */
    for (int k = 1; k < n; k++) {
        uint32_t (*l)[QPE_MAX_STATES] = factor->d[k];
        for (int j = 0; j < nx; j++) {
            uint32_t s = clip->grad[k][j];
            if (k >= 2)
                for (int m = 0; m < nx; m++)
                    s = fma_unit(solver, negate(factor->e[k - 1][j][m]), factor->y[k - 1][m], s);
            for (int m = 0; m < j; m++)
                s = fma_unit(solver, negate(l[j][m]), factor->y[k][m], s);
            factor->y[k][j] = fma_unit(solver, s, l[j][j], QPE_MINUS_ZERO);
        }
    }

    /* back */
    for (int k = n - 1; k >= 1; k--) {
        uint32_t (*l)[QPE_MAX_STATES] = factor->d[k];
        for (int j = nx - 1; j >= 0; j--) {
            uint32_t s = factor->y[k][j];
            if (k <= n - 2)
                for (int m = 0; m < nx; m++)
                    s = fma_unit(solver, negate(factor->e[k][m][j]), factor->step[k + 1][m], s);
            for (int m = j + 1; m < nx; m++)
                s = fma_unit(solver, negate(l[m][j]), factor->step[k][m], s);
            factor->step[k][j] = fma_unit(solver, s, l[j][j], QPE_MINUS_ZERO);
        }
    }

    /* directional derivative */
    uint32_t gdd = QPE_MINUS_ZERO;
    for (int k = 1; k < n; k++)
        for (int j = 0; j < nx; j++)
            gdd = fma_unit(solver, clip->grad[k][j], factor->step[k][j], gdd);
    return gdd;
}

/* results */

static void add_word(struct qpe_result *result, unsigned index, uint32_t data)
{
    result->words[result->word_count].index = index;
    result->words[result->word_count].data = data;
    result->word_count++;
}

static uint32_t saturate16(uint32_t count)
{
    return count > 0xFFFF ? 0xFFFF : count;
}

void qpe_solve(const uint64_t stage0[QPE_MEMORY_WORDS], const uint64_t stage1[QPE_MEMORY_WORDS],
               const struct qpe_parameters *parameters, int warm, int dropped,
               struct qpe_engine_state *state, struct qpe_result *result)
{
    static struct solver solver;
    static struct clip_state current;
    static struct clip_state trial;
    uint32_t lambda[QPE_MAX_STAGES][QPE_MAX_STATES];
    uint32_t size = parameters->size & 0x00070F1Fu;
    struct problem *problem = &solver.problem;

    memset(&solver, 0, sizeof solver);
    memset(result, 0, sizeof *result);
    memset(lambda, 0, sizeof lambda);
    solver.pivot_floor = parameters->pivot_floor;

    problem->n = QPE_SIZE_N(size);
    problem->nx = QPE_SIZE_NX(size);
    problem->nu = QPE_SIZE_NU(size);
    problem->nz = problem->nx + problem->nu;

    /* problem checks */
    int valid = !dropped;
    if (problem->n < 1 || problem->n > QPE_MAX_STAGES || problem->nx < 1
        || problem->nx > QPE_MAX_STATES || problem->nu < 1 || problem->nu > QPE_MAX_INPUTS)
        valid = 0;
    if (valid) {
        read_problem(problem, stage0, stage1);
        valid = problem_valid(problem, parameters);
    }
    if (!valid) {
        result->outcome = QPE_INVALID;
        result->status = QPE_INVALID | (dropped ? QPE_STATUS_INCOMPLETE : 0);
        add_word(result, QPE_INDEX_STATUS, result->status);
        add_word(result, QPE_INDEX_ITERATIONS, 0);
        add_word(result, QPE_INDEX_TRIALS, 0);
        add_word(result, QPE_INDEX_PIVOT_FLAGS, 0);
        add_word(result, QPE_INDEX_GMAX, 0);
        add_word(result, QPE_INDEX_DUAL, 0);
        add_word(result, QPE_INDEX_SOLVE_CYCLES, 0);
        return;
    }

    int n = problem->n;
    int nx = problem->nx;
    int nz = problem->nz;

    for (int k = 0; k < n; k++)
        for (int i = 0; i < nz; i++)
            problem->hinv[k][i] = div_unit(&solver, QPE_ONE, problem->h[k][i]);

    /* starting duals */
    int warm_fallback = 0;
    if (warm && state->duals_valid && state->duals_size == size)
        memcpy(lambda, state->lambda, sizeof lambda);
    else if (warm)
        warm_fallback = 1;

    uint32_t iterations = 0;
    uint32_t trials = 0;
    uint32_t last_trials = 0;
    int outcome;

    clip_pass(&solver, lambda, &current);
    for (;;) {
        if (n == 1 || qpe_less_equal(current.gmax, parameters->grad_tol)) {
            outcome = QPE_CONVERGED;
            break;
        }
        if (iterations == (parameters->iter_limit & 0xFFFF)) {
            outcome = QPE_ITERATION_LIMIT;
            break;
        }

        assemble(&solver, &current);
        factorise(&solver);
        uint32_t gdd = substitute(&solver, &current);

        /* line search */
        uint32_t alpha = QPE_ONE;
        int accepted = 0;
        last_trials = 0;
        for (int attempt = 0; attempt < 8 && !accepted; attempt++) {
            uint32_t trial_lambda[QPE_MAX_STAGES][QPE_MAX_STATES];

            trials++;
            last_trials++;
            memset(trial_lambda, 0, sizeof trial_lambda);
            for (int k = 1; k < n; k++)
                for (int i = 0; i < nx; i++)
                    trial_lambda[k][i] = fma_unit(&solver, alpha, solver.factor.step[k][i], lambda[k][i]);
            clip_pass(&solver, trial_lambda, &trial);

            uint32_t scaled = fma_unit(&solver, parameters->armijo_c, alpha, QPE_MINUS_ZERO);
            uint32_t threshold = fma_unit(&solver, scaled, gdd, current.dual);
            if (qpe_less_equal(threshold, trial.dual)) {
                accepted = 1;
                memcpy(lambda, trial_lambda, sizeof lambda);
                current = trial;
                iterations++;
            } else if (attempt < 7) {
                alpha = fma_unit(&solver, alpha, QPE_HALF, QPE_MINUS_ZERO);
            }
        }
        if (!accepted) {
            outcome = QPE_LINE_SEARCH_FAILED;
            clip_pass(&solver, lambda, &current);
            break;
        }
    }

    /* keep the duals for a later warm start */
    memcpy(state->lambda, lambda, sizeof lambda);
    state->duals_valid = 1;
    state->duals_size = size;

    result->outcome = outcome;
    result->status = (uint32_t)outcome;
    if (solver.nonfinite)
        result->status |= QPE_STATUS_NONFINITE;
    if (warm_fallback)
        result->status |= QPE_STATUS_WARM_FALLBACK;
    if (solver.pivot_count)
        result->status |= QPE_STATUS_PIVOT_REPLACED;
    result->iterations = iterations;
    result->trials = saturate16(trials) | (last_trials << 16);
    result->pivot_flags = saturate16(solver.pivot_count);
    result->gmax = current.gmax;
    result->dual = current.dual;

    for (int k = 0; k < n; k++)
        for (int i = 0; i < nz; i++)
            add_word(result, (unsigned)(12 * k + i), current.z[k][i]);
    add_word(result, QPE_INDEX_STATUS, result->status);
    add_word(result, QPE_INDEX_ITERATIONS, result->iterations);
    add_word(result, QPE_INDEX_TRIALS, result->trials);
    add_word(result, QPE_INDEX_PIVOT_FLAGS, result->pivot_flags);
    add_word(result, QPE_INDEX_GMAX, result->gmax);
    add_word(result, QPE_INDEX_DUAL, result->dual);
    add_word(result, QPE_INDEX_SOLVE_CYCLES, 0);
}
