#include <inttypes.h>
#include <stdio.h>

#include "fp32.h"

int main(int argc, char **argv)
{
    if (argc != 2) {
        fprintf(stderr, "usage: %s VECTOR_FILE\n", argv[0]);
        return 2;
    }
    FILE *file = fopen(argv[1], "r");
    if (!file) {
        perror(argv[1]);
        return 2;
    }

    unsigned long checked = 0;
    unsigned long differing = 0;
    uint32_t a, b, c, expected;
    int fields;
    while ((fields = fscanf(file, "%" SCNx32 " %" SCNx32 " %" SCNx32 " %" SCNx32, &a, &b, &c, &expected)) == 4) {
        uint32_t model = qpe_fma(a, b, c);
        checked++;
        if (model != expected) {
            differing++;
            if (differing <= 20)
                printf("DIFF fma(%08" PRIx32 ", %08" PRIx32 ", %08" PRIx32 ") model %08" PRIx32 " vectors %08" PRIx32 "\n",
                       a, b, c, model, expected);
        }
    }
    if (fields != EOF || !feof(file)) {
        fprintf(stderr, "unparsed line after vector %lu\n", checked);
        return 2;
    }
    fclose(file);
    if (checked == 0) {
        fprintf(stderr, "no vectors in %s\n", argv[1]);
        return 2;
    }

    printf("model against vectors: %lu checked, %lu differ\n", checked, differing);
    return differing ? 1 : 0;
}
