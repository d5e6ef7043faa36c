#!/usr/bin/env python3
"""Check the converged cases against an interior-point solve of the primal QP in double precision."""

import argparse
import glob
import os
import re
import struct
import sys

import numpy as np

# Every z entry must lie within Z_ABSOLUTE + Z_RELATIVE * |z| of the double solution.
# The reported gmax must match the largest dynamics residual of the returned z, recomputed
# in double, to GMAX_ROUNDING times the row magnitude, and be at most GRAD_TOL when N > 1.
# The reported d must match the double optimum to DUAL_RELATIVE * (1 + cost magnitude),
# because the duality gap closes at the optimum.
Z_ABSOLUTE = 1e-4
Z_RELATIVE = 1e-4
GMAX_ROUNDING = 64 * 2.0 ** -24
DUAL_RELATIVE = 1e-4

OUTCOMES = {1: "CONVERGED", 2: "ITERATION_LIMIT", 3: "LINE_SEARCH_FAILED", 4: "ABORTED", 5: "INVALID"}


class CaseError(Exception):
    pass


def as_float(bits):
    value = struct.unpack("<f", struct.pack("<I", bits))[0]
    if (bits >> 23) & 0xFF == 0:
        return -0.0 if bits >> 31 else 0.0
    return value


def hex_lines(path, width):
    if not os.path.exists(path):
        raise CaseError("missing file %s" % path)
    lines = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9A-Fa-f]{%d}" % width, line):
                raise CaseError("%s line %d: cannot parse %r" % (path, number, line))
            lines.append(int(line, 16))
    return lines


def read_registers(prefix):
    registers = hex_lines(prefix + ".regs.hex", 8)
    if len(registers) != 5:
        raise CaseError("%s.regs.hex: %d registers" % (prefix, len(registers)))
    return registers


def read_problem(prefix):
    size, _, grad_tol, _, _ = read_registers(prefix)
    n, nx, nu = size & 0x1F, (size >> 8) & 0xF, (size >> 16) & 0x7
    nz = nx + nu

    memory = [[0] * 256, [0] * 256]
    words = hex_lines(prefix + ".load.hex", 19)
    if not words or words[-1] != 0xFFF << 64:
        raise CaseError("%s.load.hex: no end marker" % prefix)
    for word in words[:-1]:
        address, data = word >> 64, word & ((1 << 64) - 1)
        if address < 0x200:
            memory[address >> 8][address & 0xFF] = data

    def read(bank, value_index):
        word = memory[bank][value_index >> 1]
        return as_float((word >> 32) if value_index & 1 else word & 0xFFFFFFFF)

    a = np.array([[read(0, 8 * i + j) for j in range(nx)] for i in range(nx)])
    b = np.array([[read(0, 64 + 4 * i + j) for j in range(nu)] for i in range(nx)])
    c = np.array([read(0, 96 + i) for i in range(nx)])
    stage = {}
    for name, offset in (("h", 128), ("g", 140), ("lo", 152), ("hi", 164)):
        stage[name] = np.array([[read(k & 1, offset + 48 * (k // 2) + i) for i in range(nz)] for k in range(n)])
    return dict(n=n, nx=nx, nu=nu, a=a, b=b, c=c, grad_tol=as_float(grad_tol), **stage)


def read_result(prefix, n, nz):
    entries = hex_lines(prefix + ".result.hex", 18)
    if not entries or entries[-1] != 0xFF << 64:
        raise CaseError("%s.result.hex: no end marker" % prefix)
    words = {}
    for entry in entries[:-1]:
        words[entry >> 64] = (entry >> 32) & 0xFFFFFFFF
    if 0xF0 not in words:
        raise CaseError("%s.result.hex: no STATUS word" % prefix)
    outcome = words[0xF0] & 7
    z = None
    if outcome in (1, 2, 3):
        missing = [12 * k + i for k in range(n) for i in range(nz) if 12 * k + i not in words]
        if missing:
            raise CaseError("%s.result.hex: z words missing" % prefix)
        z = np.array([[as_float(words[12 * k + i]) for i in range(nz)] for k in range(n)])
    return outcome, z, as_float(words.get(0xF4, 0)), as_float(words.get(0xF5, 0))


def constraint_system(problem):
    """Dynamics x(k) = A x(k-1) + B u(k-1) + c for k = 1 to N-1 as C z = d."""
    n, nx, nz = problem["n"], problem["nx"], problem["nx"] + problem["nu"]
    rows = []
    rhs = []
    for k in range(1, n):
        for i in range(nx):
            row = np.zeros(n * nz)
            row[(k - 1) * nz:(k - 1) * nz + nx] = problem["a"][i]
            row[(k - 1) * nz + nx:k * nz] = problem["b"][i]
            row[k * nz + i] = -1.0
            rows.append(row)
            rhs.append(-problem["c"][i])
    if not rows:
        return np.zeros((0, n * nz)), np.zeros(0)
    return np.array(rows), np.array(rhs)


def interior_point(problem, iterations=200):
    """Primal-dual path following on min 0.5 z'Hz + g'z, C z = d, lo <= z <= hi."""
    h = problem["h"].ravel()
    g = problem["g"].ravel()
    lo = problem["lo"].ravel()
    hi = problem["hi"].ravel()
    c_full, d_full = constraint_system(problem)

    # entries with equal bounds are fixed and leave the problem
    fixed = lo == hi
    free = ~fixed
    z = np.where(fixed, lo, 0.5 * (lo + hi))
    c_matrix = c_full[:, free]
    d_vector = d_full - c_full[:, fixed] @ z[fixed]

    # a coupling whose entries are all fixed must already hold, to binary32 rounding
    empty = ~c_matrix.any(axis=1)
    if empty.any():
        magnitude = np.abs(c_full[:, fixed]) @ np.abs(z[fixed]) + np.abs(d_full)
        if (np.abs(d_vector[empty]) > GMAX_ROUNDING * magnitude[empty]).any():
            raise CaseError("fixed entries violate the dynamics")
        c_matrix = c_matrix[~empty]
        d_vector = d_vector[~empty]
    hf, gf, lof, hif = h[free], g[free], lo[free], hi[free]
    x = z[free].copy()
    count = x.size
    rows = c_matrix.shape[0]
    y = np.zeros(rows)
    w_lo = np.ones(count)
    w_hi = np.ones(count)

    for _ in range(iterations):
        t_lo = x - lof
        t_hi = hif - x
        r_dual = hf * x + gf - c_matrix.T @ y - w_lo + w_hi
        r_primal = c_matrix @ x - d_vector
        gap = (t_lo @ w_lo + t_hi @ w_hi) / (2 * count)

        # stop on residuals measured entry by entry, so that one large g cannot hide the others
        scale = 1.0 + np.abs(gf) + np.abs(hf * x) + np.abs(c_matrix.T) @ np.abs(y) + w_lo + w_hi
        complementarity = np.maximum(t_lo * w_lo, t_hi * w_hi)
        if ((np.abs(r_dual) < 1e-13 * scale).all() and (rows == 0 or np.abs(r_primal).max() < 1e-13)
                and (complementarity < 1e-15 * scale).all()):
            break
        mu = 0.1 * gap
        diagonal = hf + w_lo / t_lo + w_hi / t_hi
        rhs_top = -r_dual + (mu / t_lo - w_lo) - (mu / t_hi - w_hi)
        kkt = np.zeros((count + rows, count + rows))
        kkt[:count, :count] = np.diag(diagonal)
        kkt[:count, count:] = -c_matrix.T
        kkt[count:, :count] = c_matrix
        step = np.linalg.solve(kkt, np.concatenate([rhs_top, -r_primal]))
        dx, dy = step[:count], step[count:]
        dw_lo = (mu - t_lo * w_lo - w_lo * dx) / t_lo
        dw_hi = (mu - t_hi * w_hi + w_hi * dx) / t_hi

        alpha = 1.0
        for value, change in ((t_lo, dx), (t_hi, -dx), (w_lo, dw_lo), (w_hi, dw_hi)):
            shrinking = change < 0
            if shrinking.any():
                alpha = min(alpha, 0.995 * np.min(-value[shrinking] / change[shrinking]))
        x += alpha * dx
        y += alpha * dy
        w_lo += alpha * dw_lo
        w_hi += alpha * dw_hi
    else:
        raise CaseError("interior-point solve did not converge")

    z[free] = x
    return z.reshape(problem["h"].shape)


def check_problem(prefix):
    size = read_registers(prefix)[0]
    n, nx, nu = size & 0x1F, (size >> 8) & 0xF, (size >> 16) & 0x7
    outcome, z_model, gmax_model, dual_model = read_result(prefix, n, nx + nu)
    name = os.path.basename(prefix)
    if outcome != 1:
        return None, "%s: not checked, outcome %s" % (name, OUTCOMES.get(outcome, outcome))
    problem = read_problem(prefix)

    z_double = interior_point(problem)
    failures = []

    error = np.abs(z_model - z_double)
    allowed = Z_ABSOLUTE + Z_RELATIVE * np.abs(z_double)
    worst = np.unravel_index(np.argmax(error - allowed), error.shape)
    if (error > allowed).any():
        failures.append("z(%d, %d) = %.9g, double %.9g" % (worst[0], worst[1], z_model[worst], z_double[worst]))

    c_full, d_full = constraint_system(problem)
    residual = c_full @ z_model.ravel() - d_full
    magnitude = np.abs(c_full) @ np.abs(z_model.ravel()) + np.abs(d_full)
    gmax_double = np.abs(residual).max() if residual.size else 0.0
    gmax_allowed = GMAX_ROUNDING * (magnitude.max() if magnitude.size else 0.0)
    if abs(gmax_double - gmax_model) > gmax_allowed:
        failures.append("gmax %.9g, residual of z %.9g" % (gmax_model, gmax_double))
    if n > 1 and not gmax_model <= problem["grad_tol"]:
        failures.append("gmax %.9g above GRAD_TOL %.9g" % (gmax_model, problem["grad_tol"]))

    h, g = problem["h"], problem["g"]
    optimum = float(np.sum(0.5 * h * z_double ** 2 + g * z_double))
    cost_magnitude = float(np.sum(np.abs(0.5 * h * z_double ** 2) + np.abs(g * z_double)))
    if abs(dual_model - optimum) > DUAL_RELATIVE * (1.0 + cost_magnitude):
        failures.append("d %.9g, double optimum %.9g" % (dual_model, optimum))

    summary = "max |dz| %.2e, gmax %.2e (residual %.2e), d %.9g (optimum %.9g)" % (
        error.max(), gmax_model, gmax_double, dual_model, optimum)
    if failures:
        return False, "%s: FAIL %s; %s" % (name, "; ".join(failures), summary)
    return True, "%s: pass %s" % (name, summary)


def problem_prefixes(directory):
    prefixes = []
    for path in sorted(glob.glob(os.path.join(directory, "*.result.hex"))):
        prefixes.append(path[:-len(".result.hex")])
    return prefixes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("directory", nargs="?", default="tests/cases")
    arguments = parser.parse_args()

    prefixes = problem_prefixes(arguments.directory)
    passed = failed = 0
    for prefix in prefixes:
        try:
            verdict, line = check_problem(prefix)
        except Exception as error:  # every failure of one problem is reported, then the rest run
            verdict, line = False, "%s: FAIL %s" % (os.path.basename(prefix), error)
        print(line)
        if verdict is True:
            passed += 1
        elif verdict is False:
            failed += 1
    if passed == 0:
        print("check_double: no converged problem found in %s" % arguments.directory)
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
