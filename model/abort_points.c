#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>

/* the model's own phases, so that a solve can be stopped between them */
#include "qpe_model.c"

#define STATUS_COMPARE_MASK 0xF800FFF7u
#define MAX_POINTS 1024

enum abort_kind { ABORT_ASSEMBLY, ABORT_FACTORISATION, ABORT_SUBSTITUTION, ABORT_TRIAL };

struct abort_point {
    int kind;
    uint32_t iteration;
    uint32_t trial;
    uint32_t status;
    uint32_t iterations;
    uint32_t trials;
    uint32_t trials_mask;
    uint32_t pivot_flags;
    uint32_t gmax;
    uint32_t dual;
};

static struct abort_point points[MAX_POINTS];
static int point_count;

static void fail(const char *format, ...)
{
    va_list arguments;
    va_start(arguments, format);
    fprintf(stderr, "abort_points: ");
    vfprintf(stderr, format, arguments);
    fprintf(stderr, "\n");
    va_end(arguments);
    exit(1);
}

static void note(int kind, uint32_t iteration, uint32_t trial, const struct solver *solver,
                 const struct clip_state *current, uint32_t trials, uint32_t last_trials)
{
    if (point_count == MAX_POINTS)
        fail("more than %d abort points", MAX_POINTS);
    struct abort_point *point = &points[point_count++];

    point->kind = kind;
    point->iteration = iteration;
    point->trial = trial;
    point->status = QPE_ABORTED;
    if (solver->nonfinite)
        point->status |= QPE_STATUS_NONFINITE;
    if (solver->pivot_count)
        point->status |= QPE_STATUS_PIVOT_REPLACED;
    point->iterations = iteration;
    point->trials = saturate16(trials) | last_trials << 16;
    point->pivot_flags = saturate16(solver->pivot_count);
    point->gmax = current->gmax;
    point->dual = current->dual;

    /* before a search's first trial, TRIALS[19:16] may count this search or the one before, so it is not compared */
    point->trials_mask = (kind == ABORT_TRIAL && trial == 0) ? 0x0000FFFFu : 0x000FFFFFu;
}

/* substitute() in three parts, because the engine runs the forward substitution within the factorisation
   and the directional derivative along the first trial's clip pass */

static void forward_substitution(struct solver *solver, const struct clip_state *clip)
{
    struct factor *factor = &solver->factor;
    int n = solver->problem.n;
    int nx = solver->problem.nx;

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
}

static void back_substitution(struct solver *solver)
{
    struct factor *factor = &solver->factor;
    int n = solver->problem.n;
    int nx = solver->problem.nx;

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
}

static uint32_t directional_derivative(struct solver *solver, const struct clip_state *clip)
{
    uint32_t gdd = QPE_MINUS_ZERO;
    for (int k = 1; k < solver->problem.n; k++)
        for (int j = 0; j < solver->problem.nx; j++)
            gdd = fma_unit(solver, clip->grad[k][j], solver->factor.step[k][j], gdd);
    return gdd;
}

/* qpe_solve's loop for a cold start, with a point noted wherever an abort can act */
static void solve_with_points(const uint64_t stage0[QPE_MEMORY_WORDS], const uint64_t stage1[QPE_MEMORY_WORDS],
                              const struct qpe_parameters *parameters, struct qpe_result *result)
{
    static struct solver solver;
    static struct clip_state current;
    static struct clip_state trial;
    static struct solver whole;
    static struct solver parts;
    uint32_t lambda[QPE_MAX_STAGES][QPE_MAX_STATES];
    uint32_t size = parameters->size & 0x00070F1Fu;
    struct problem *problem = &solver.problem;

    memset(&solver, 0, sizeof solver);
    memset(result, 0, sizeof *result);
    memset(lambda, 0, sizeof lambda);
    solver.pivot_floor = parameters->pivot_floor;
    point_count = 0;

    problem->n = QPE_SIZE_N(size);
    problem->nx = QPE_SIZE_NX(size);
    problem->nu = QPE_SIZE_NU(size);
    problem->nz = problem->nx + problem->nu;
    if (problem->n < 1 || problem->n > QPE_MAX_STAGES || problem->nx < 1 || problem->nx > QPE_MAX_STATES
        || problem->nu < 1 || problem->nu > QPE_MAX_INPUTS)
        fail("size %08X has no abort point", parameters->size);
    read_problem(problem, stage0, stage1);
    if (!problem_valid(problem, parameters))
        fail("an invalid problem has no abort point");

    int n = problem->n;
    int nx = problem->nx;
    int nz = problem->nz;

    for (int k = 0; k < n; k++)
        for (int i = 0; i < nz; i++)
            problem->hinv[k][i] = div_unit(&solver, QPE_ONE, problem->h[k][i]);

    uint32_t iterations = 0;
    uint32_t trials = 0;
    uint32_t last_trials = 0;
    int outcome;

    clip_pass(&solver, lambda, &current);
    for (;;) {
        note(ABORT_ASSEMBLY, iterations, 0, &solver, &current, trials, last_trials);
        if (n == 1 || qpe_less_equal(current.gmax, parameters->grad_tol)) {
            outcome = QPE_CONVERGED;
            break;
        }
        if (iterations == (parameters->iter_limit & 0xFFFF)) {
            outcome = QPE_ITERATION_LIMIT;
            break;
        }

        assemble(&solver, &current);
        note(ABORT_FACTORISATION, iterations, 0, &solver, &current, trials, last_trials);
        factorise(&solver);

        /* the parts must give exactly what the model's substitute() gives, flags included */
        whole = solver;
        parts = solver;
        whole.nonfinite = 0;
        parts.nonfinite = 0;
        uint32_t gdd = substitute(&whole, &current);
        forward_substitution(&parts, &current);
        back_substitution(&parts);
        if (directional_derivative(&parts, &current) != gdd || parts.nonfinite != whole.nonfinite
            || memcmp(parts.factor.y, whole.factor.y, sizeof parts.factor.y) != 0
            || memcmp(parts.factor.step, whole.factor.step, sizeof parts.factor.step) != 0)
            fail("the substitution in parts differs from the model's");

        forward_substitution(&solver, &current);
        note(ABORT_SUBSTITUTION, iterations, 0, &solver, &current, trials, last_trials);
        back_substitution(&solver);

        /* the engine writes the first trial's duals during the back substitution, then halves alpha and
           writes them again after each later trial's start, where qpe_solve halves after the rejection */
        uint32_t trial_lambda[QPE_MAX_STAGES][QPE_MAX_STATES];
        uint32_t alpha = QPE_ONE;
        int accepted = 0;
        memset(trial_lambda, 0, sizeof trial_lambda);
        for (int k = 1; k < n; k++)
            for (int i = 0; i < nx; i++)
                trial_lambda[k][i] = fma_unit(&solver, alpha, solver.factor.step[k][i], lambda[k][i]);

        for (int attempt = 0; attempt < 8 && !accepted; attempt++) {
            note(ABORT_TRIAL, iterations, (uint32_t)attempt, &solver, &current, trials,
                 attempt ? last_trials : 0);
            if (attempt == 0) {
                directional_derivative(&solver, &current);
                last_trials = 0;
            } else {
                alpha = fma_unit(&solver, alpha, QPE_HALF, QPE_MINUS_ZERO);
                for (int k = 1; k < n; k++)
                    for (int i = 0; i < nx; i++)
                        trial_lambda[k][i] = fma_unit(&solver, alpha, solver.factor.step[k][i], lambda[k][i]);
            }

            trials++;
            last_trials++;
            clip_pass(&solver, trial_lambda, &trial);

            uint32_t scaled = fma_unit(&solver, parameters->armijo_c, alpha, QPE_MINUS_ZERO);
            uint32_t threshold = fma_unit(&solver, scaled, gdd, current.dual);
            if (qpe_less_equal(threshold, trial.dual)) {
                accepted = 1;
                memcpy(lambda, trial_lambda, sizeof lambda);
                current = trial;
                iterations++;
            }
        }
        if (!accepted) {
            outcome = QPE_LINE_SEARCH_FAILED;
            clip_pass(&solver, lambda, &current);
            break;
        }
    }

    result->outcome = outcome;
    result->status = (uint32_t)outcome;
    if (solver.nonfinite)
        result->status |= QPE_STATUS_NONFINITE;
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
}

/* case files */

static FILE *open_file(const char *directory, const char *name, const char *kind, const char *mode)
{
    char path[512];
    snprintf(path, sizeof path, "%s/%s.%s.hex", directory, name, kind);
    FILE *file = fopen(path, mode);
    if (file == NULL)
        fail("cannot open %s", path);
    return file;
}

static int next_line(FILE *file, char *line, int size)
{
    while (fgets(line, size, file) != NULL)
        if (line[0] != '/' && line[0] != '\n')
            return 1;
    return 0;
}

static void read_case(const char *directory, const char *name, uint64_t stage0[QPE_MEMORY_WORDS],
                      uint64_t stage1[QPE_MEMORY_WORDS], struct qpe_parameters *parameters, int *warm)
{
    char line[128];
    uint32_t registers[5];
    unsigned address;
    unsigned long long data;

    FILE *file = open_file(directory, name, "regs", "r");
    for (int index = 0; index < 5; index++)
        if (!next_line(file, line, sizeof line) || sscanf(line, "%8x", &registers[index]) != 1)
            fail("%s.regs.hex: register %d missing", name, index);
    fclose(file);
    parameters->size = registers[0];
    parameters->iter_limit = registers[1];
    parameters->grad_tol = registers[2];
    parameters->armijo_c = registers[3];
    parameters->pivot_floor = registers[4];

    memset(stage0, 0, QPE_MEMORY_WORDS * sizeof *stage0);
    memset(stage1, 0, QPE_MEMORY_WORDS * sizeof *stage1);
    *warm = -1;
    file = open_file(directory, name, "load", "r");
    while (next_line(file, line, sizeof line)) {
        if (sscanf(line, "%3x%16llx", &address, &data) != 2)
            fail("%s.load.hex: cannot parse %s", name, line);
        if (address == 0xFFF)
            break;
        if (address == 0x3FF)
            *warm = (int)(data & 1);
        else if (address < 0x200)
            ((address >> 8) ? stage1 : stage0)[address & 0xFF] = data;
        else
            fail("%s.load.hex: address %03X", name, address);
    }
    fclose(file);
    if (*warm != 0)
        fail("%s.load.hex: abort points are written for a cold start only", name);
}

static void write_points(const char *directory, const char *name)
{
    FILE *file = open_file(directory, name, "abort", "w");
    fprintf(file, "// generated by the reference model (model/abort_points.c), do not edit\n");
    for (int index = 0; index < point_count; index++) {
        const struct abort_point *point = &points[index];
        fprintf(file, "%02X%08X%08X\n", point->kind, point->iteration, point->trial);
        fprintf(file, "%02X%08X%08X\n", QPE_INDEX_STATUS, point->status, STATUS_COMPARE_MASK);
        fprintf(file, "%02X%08X%08X\n", QPE_INDEX_ITERATIONS, point->iterations, 0xFFFFFFFFu);
        fprintf(file, "%02X%08X%08X\n", QPE_INDEX_TRIALS, point->trials, point->trials_mask);
        fprintf(file, "%02X%08X%08X\n", QPE_INDEX_PIVOT_FLAGS, point->pivot_flags, 0xFFFFFFFFu);
        fprintf(file, "%02X%08X%08X\n", QPE_INDEX_GMAX, point->gmax, 0xFFFFFFFFu);
        fprintf(file, "%02X%08X%08X\n", QPE_INDEX_DUAL, point->dual, 0xFFFFFFFFu);
        fprintf(file, "%02X%08X%08X\n", QPE_INDEX_SOLVE_CYCLES, 0u, 0u);
    }
    fprintf(file, "FF0000000000000000\n");
    if (ferror(file) || fclose(file) != 0)
        fail("write error");
}

int main(int argc, char **argv)
{
    static uint64_t stage0[QPE_MEMORY_WORDS];
    static uint64_t stage1[QPE_MEMORY_WORDS];
    static struct qpe_result stopped;
    static struct qpe_result whole;
    struct qpe_parameters parameters;
    struct qpe_engine_state engine;
    int warm;

    if (argc < 3) {
        fprintf(stderr, "usage: abort_points DIRECTORY CASE...\n");
        return 2;
    }

    for (int argument = 2; argument < argc; argument++) {
        const char *name = argv[argument];
        read_case(argv[1], name, stage0, stage1, &parameters, &warm);
        solve_with_points(stage0, stage1, &parameters, &stopped);

        /* the loop here must stay the model's: the solve run to its end matches qpe_solve word for word */
        qpe_engine_reset(&engine);
        qpe_solve(stage0, stage1, &parameters, warm, 0, &engine, &whole);
        int same = whole.word_count == stopped.word_count + 7 && stopped.outcome == whole.outcome && stopped.status == whole.status
                   && stopped.iterations == whole.iterations && stopped.trials == whole.trials
                   && stopped.pivot_flags == whole.pivot_flags && stopped.gmax == whole.gmax
                   && stopped.dual == whole.dual;
        for (int word = 0; same && word < stopped.word_count; word++)
            same = stopped.words[word].index == whole.words[word].index
                   && stopped.words[word].data == whole.words[word].data;
        if (!same)
            fail("%s: the solve with abort points differs from qpe_solve (status %08X, trials %08X against %08X, %08X)",
                 name, stopped.status, stopped.trials, whole.status, whole.trials);

        write_points(argv[1], name);
    }
    return 0;
}
