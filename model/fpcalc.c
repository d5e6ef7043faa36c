#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "fp32.h"

static int read_operand(const char *text, uint32_t *value)
{
    char *end;
    unsigned long parsed;

    if (text == NULL)
        return 0;
    parsed = strtoul(text, &end, 16);
    if (*end != '\0' || end == text || parsed > 0xFFFFFFFFul)
        return 0;
    *value = (uint32_t)parsed;
    return 1;
}

int main(void)
{
    char line[256];
    unsigned long line_number = 0;

    while (fgets(line, sizeof line, stdin)) {
        char *operation;
        char *operand[3];
        uint32_t value[3];
        int count;
        uint32_t result;

        line_number++;
        operation = strtok(line, " \t\r\n");
        if (operation == NULL)
            continue;
        for (count = 0; count < 3; count++)
            operand[count] = strtok(NULL, " \t\r\n");

        if (strcmp(operation, "fma") == 0 && read_operand(operand[0], &value[0])
            && read_operand(operand[1], &value[1]) && read_operand(operand[2], &value[2]))
            result = qpe_fma(value[0], value[1], value[2]);
        else if (strcmp(operation, "div") == 0 && read_operand(operand[0], &value[0])
                 && read_operand(operand[1], &value[1]) && operand[2] == NULL)
            result = qpe_div(value[0], value[1]);
        else if (strcmp(operation, "sqrt") == 0 && read_operand(operand[0], &value[0])
                 && operand[1] == NULL)
            result = qpe_sqrt(value[0]);
        else {
            fprintf(stderr, "fpcalc: cannot parse line %lu\n", line_number);
            return 1;
        }
        printf("%08X\n", (unsigned)result);
    }
    return 0;
}
