import argparse
import random
import sys

LANES = 4
GROUPS = 4
GROUP_SIZE = 8
DISPARITIES = GROUPS * GROUP_SIZE
COST_BITS = 5
PATH_BITS = 8
SUM_BITS = 10
U_BITS = 9
P2_MAX = 224
PATHS = ("vertical", "upper_left", "upper_right")
PREDECESSOR_OFFSET = {"vertical": 0, "upper_left": -1, "upper_right": 1}


class RangeError(Exception):
    pass


def is_restart(path, row, column, width):
    if row == 0:
        return True
    if path == "upper_left" and column == 0:
        return True
    if path == "upper_right" and column == width - 1:
        return True
    return False


# TEXTBOOK RECURRENCE

def aggregate_textbook(costs, width, rows, p1, p2):
    """Path vectors L[path][row][column] from the minimum-normalized form."""
    result = {}
    for path in PATHS:
        offset = PREDECESSOR_OFFSET[path]
        vectors = []
        for row in range(rows):
            line = []
            for column in range(width):
                cost = costs[row][column]
                if is_restart(path, row, column, width):
                    line.append(list(cost))
                    continue
                previous = vectors[row - 1][column + offset]
                previous_min = min(previous)
                vector = []
                for d in range(DISPARITIES):
                    candidates = [previous[d], previous_min + p2]
                    if d > 0:
                        candidates.append(previous[d - 1] + p1)
                    if d < DISPARITIES - 1:
                        candidates.append(previous[d + 1] + p1)
                    vector.append(cost[d] + min(candidates) - previous_min)
                line.append(vector)
            vectors.append(line)
        result[path] = vectors
    return result


# ENGINE FORM

def aggregate_engine(costs, width, rows, p1, p2):
    """Path vectors and minima as the engine computes them, with its register widths."""
    vectors = {}
    minima = {}
    for path in PATHS:
        offset = PREDECESSOR_OFFSET[path]
        path_vectors = []
        path_minima = []
        for row in range(rows):
            line = []
            line_minima = []
            for column in range(width):
                cost = costs[row][column]
                cost_min = min(cost)
                if is_restart(path, row, column, width):
                    line.append(list(cost))
                    line_minima.append(cost_min)
                    continue
                previous = path_vectors[row - 1][column + offset]
                previous_min = path_minima[row - 1][column + offset]
                u = []
                for d in range(DISPARITIES):
                    best = previous[d]
                    if d > 0:
                        best = min(best, previous[d - 1] + p1)
                    if d < DISPARITIES - 1:
                        best = min(best, previous[d + 1] + p1)
                    u.append(cost[d] + best)
                u_min = min(u)
                vector = [min(u[d] - previous_min, cost[d] + p2) for d in range(DISPARITIES)]
                path_min = min(u_min - previous_min, cost_min + p2)
                if max(u) >= 1 << U_BITS:
                    raise RangeError(f"u {max(u)} at {path} row {row} column {column}")
                if min(vector) < 0 or max(vector) >= 1 << PATH_BITS:
                    raise RangeError(f"L out of range at {path} row {row} column {column}")
                line.append(vector)
                line_minima.append(path_min)
            path_vectors.append(line)
            path_minima.append(line_minima)
        vectors[path] = path_vectors
        minima[path] = path_minima
    return vectors, minima


def three_path_sums(vectors, width, rows):
    sums = []
    for row in range(rows):
        line = []
        for column in range(width):
            line.append([sum(vectors[path][row][column][d] for path in PATHS)
                         for d in range(DISPARITIES)])
        sums.append(line)
    return sums


# STRIPS, LANES AND BEATS

def strip_beats(width, rows):
    bands = -(-rows // LANES)
    return 4 * width * bands + 8 * (LANES - 1)


def slot(beat, lane, width, rows):
    """Row, column and group that a lane carries in a beat, or None for an empty slot."""
    position = beat - 8 * lane
    bands = -(-rows // LANES)
    if position < 0 or position >= 4 * width * bands:
        return None
    band = position // (4 * width)
    row = LANES * band + lane
    if row >= rows:
        return None
    column = (position % (4 * width)) // 4
    group = position % 4
    return row, column, group


def pack_beats(values, width, rows, bits, fill=None):
    """One integer per beat; a lane slot takes 8 values of its group, disparity 8g+j at field j."""
    beats = []
    lane_bits = GROUP_SIZE * bits
    for beat in range(strip_beats(width, rows)):
        word = 0
        for lane in range(LANES):
            place = slot(beat, lane, width, rows)
            if place is None:
                field = fill(lane_bits) if fill else 0
            else:
                row, column, group = place
                vector = values[row][column]
                field = 0
                for j in range(GROUP_SIZE):
                    field |= vector[GROUP_SIZE * group + j] << (bits * j)
            word |= field << (lane_bits * lane)
        beats.append(word)
    return beats


def strip(costs, width, rows, p1, p2, fill=None):
    """Cost beats and expected sum beats of one strip."""
    vectors, _ = aggregate_engine(costs, width, rows, p1, p2)
    sums = three_path_sums(vectors, width, rows)
    cost_beats = pack_beats(costs, width, rows, COST_BITS, fill)
    sum_beats = pack_beats(sums, width, rows, SUM_BITS)
    return cost_beats, sum_beats, sums


# SELF-TEST

def random_costs(generator, width, rows):
    style = generator.choice(("uniform", "extreme", "ridge", "flat"))
    costs = []
    for row in range(rows):
        line = []
        for column in range(width):
            if style == "uniform":
                vector = [generator.randrange(32) for _ in range(DISPARITIES)]
            elif style == "extreme":
                vector = [generator.choice((0, 31)) for _ in range(DISPARITIES)]
            elif style == "ridge":
                centre = (column * 3 + row) % DISPARITIES
                vector = [0 if d == centre else 31 for d in range(DISPARITIES)]
            else:
                level = generator.randrange(32)
                vector = [level] * DISPARITIES
            line.append(vector)
        costs.append(line)
    return costs


def beat_coverage_errors(width, rows):
    seen = {}
    for beat in range(strip_beats(width, rows)):
        groups = set()
        for lane in range(LANES):
            place = slot(beat, lane, width, rows)
            if place is None:
                continue
            seen[place] = seen.get(place, 0) + 1
            groups.add(place[2])
        if len(groups) > 1:
            return f"lanes of beat {beat} carry different groups"
    for row in range(rows):
        for column in range(width):
            for group in range(GROUPS):
                if seen.get((row, column, group)) != 1:
                    return f"row {row} column {column} group {group} carried {seen.get((row, column, group), 0)} times"
    return None


def self_test(trials, seed):
    generator = random.Random(seed)
    failures = 0
    for trial in range(trials):
        width = generator.choice((16, 17, 18, 19, 20, 23, 31, 32))
        rows = generator.randrange(1, 14)
        p1 = generator.randrange(256)
        p2 = generator.randrange(P2_MAX + 1)
        costs = random_costs(generator, width, rows)
        reference = aggregate_textbook(costs, width, rows, p1, p2)
        try:
            vectors, minima = aggregate_engine(costs, width, rows, p1, p2)
        except RangeError as error:
            print(f"trial {trial}: {error}")
            failures += 1
            continue
        mismatch = None
        for path in PATHS:
            for row in range(rows):
                for column in range(width):
                    expected = reference[path][row][column]
                    if vectors[path][row][column] != expected:
                        mismatch = f"L of {path} at row {row} column {column}"
                    elif minima[path][row][column] != min(expected):
                        mismatch = f"M of {path} at row {row} column {column}"
                    if mismatch:
                        break
                if mismatch:
                    break
            if mismatch:
                break
        sums = three_path_sums(vectors, width, rows)
        if max(max(max(line) for line in row) for row in sums) >= 1 << SUM_BITS:
            mismatch = "sum exceeds 10 bits"
        if mismatch is None:
            mismatch = beat_coverage_errors(width, rows)
        if mismatch:
            print(f"trial {trial}: width {width} rows {rows} P1 {p1} P2 {p2}: {mismatch}")
            failures += 1
    print(f"{trials} trials, {failures} failures")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.print_usage()
        return 2
    failures = self_test(arguments.trials, arguments.seed)
    print("MODEL FAIL" if failures else "MODEL PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
