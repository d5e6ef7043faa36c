#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "fp32.h"

static unsigned long field(const char *line, int start, int length)
{
    char text[9];
    memcpy(text, line + start, (size_t)length);
    text[length] = '\0';
    return strtoul(text, NULL, 16);
}

int main(int argc, char **argv)
{
    if (argc != 2) {
        fprintf(stderr, "usage: %s VECTORS\n", argv[0]);
        return 2;
    }
    FILE *file = fopen(argv[1], "r");
    if (!file) {
        perror(argv[1]);
        return 2;
    }

    char line[64];
    long passed = 0;
    long failed = 0;
    int ended = 0;
    while (fgets(line, sizeof line, file)) {
        if (strlen(line) < 26) {
            fprintf(stderr, "short line %ld\n", passed + failed + 1);
            return 2;
        }
        if (line[0] == 'f') {
            ended = 1;
            break;
        }
        unsigned op = (unsigned)field(line, 0, 1);
        uint32_t a = (uint32_t)field(line, 1, 8);
        uint32_t b = (uint32_t)field(line, 9, 8);
        uint32_t expected = (uint32_t)field(line, 17, 8);
        int expected_nonfinite = (int)(field(line, 25, 1) & 1);
        if (op > 1) {
            fprintf(stderr, "bad operation on line %ld\n", passed + failed + 1);
            return 2;
        }

        uint32_t model = op ? qpe_sqrt(a) : qpe_div(a, b);
        int model_nonfinite = qpe_nonfinite(model) != 0;
        if (model == expected && model_nonfinite == expected_nonfinite) {
            passed++;
        } else {
            failed++;
            if (failed <= 10) {
                printf("MISMATCH %s a=%08x b=%08x model=%08x nonfinite=%d reference=%08x nonfinite=%d\n",
                       op ? "sqrt" : "div", a, b, model, model_nonfinite, expected, expected_nonfinite);
            }
        }
    }
    fclose(file);

    if (!ended) {
        fprintf(stderr, "no end marker in %s\n", argv[1]);
        return 2;
    }
    printf("%ld passed, %ld failed\n", passed, failed);
    return failed != 0;
}
