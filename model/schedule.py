import argparse
import random
import sys

LANES = 4
PATH_OFFSETS = {"vertical": 0, "upper_left": -4, "upper_right": 4}
PATH_WRITE_SHIFT = 10
MINIMA_WRITE_SHIFT = 9
READ_LEAD = 3


def strip_beats(width, rows):
    bands = -(-rows // LANES)
    return 4 * width * bands + 8 * (LANES - 1)


def reads_for_beat(beat, width, rows):
    """Banks read at the advance that moves this beat into stage 2."""
    bands = -(-rows // LANES)
    reads = set()
    for path, offset in PATH_OFFSETS.items():
        position = beat + READ_LEAD + offset
        if position < 0:
            continue
        band = position // (4 * width)
        column = (position % (4 * width)) // 4
        if band < 1 or band >= bands:
            continue
        if path == "upper_left" and column == width - 1:
            continue
        if path == "upper_right" and column == 0:
            continue
        reads.add((path, column % 4))
    if beat % 4 == 0:
        band = beat // (4 * width)
        column = (beat % (4 * width)) // 4 + 1
        if column == width:
            band, column = band + 1, 0
        if 1 <= band < bands and column < width:
            reads.add(("minima", 0))
    return reads


def simulate(width, rows, gap_rate=0.0, seed=1, write_shift=PATH_WRITE_SHIFT, free_running=False):
    """Return bank holds, input gaps, cycles, the least read-after-write margin and hazards."""
    generator = random.Random(seed)
    bands = -(-rows // LANES)
    beats = strip_beats(width, rows)
    queue = []
    written = {}
    beat = 0
    cycle = 0
    bank_holds = 0
    gaps = 0
    draining = False
    hazards = 0
    least_margin = None
    while beat < beats:
        cycle += 1
        reads = reads_for_beat(beat, width, rows)
        due = [entry for entry in queue if entry["shifts"] == 1]
        conflict = False
        for entry in due:
            for path, bank in reads:
                if entry["kind"] == "minima" and path == "minima":
                    conflict = True
                if entry["kind"] == "path" and path != "minima" and bank == entry["bank"]:
                    conflict = True
        bank_hold = conflict or (draining and not free_running)
        offered = generator.random() >= gap_rate
        advance = offered and not bank_hold
        if not bank_hold and not offered:
            gaps += 1
        if bank_hold:
            bank_holds += 1
        if advance or bank_hold or free_running:
            for entry in due:
                written[(entry["kind"], entry["row"], entry["position"])] = beat
            queue = [dict(entry, shifts=entry["shifts"] - 1) for entry in queue if entry["shifts"] > 1]
            if bank_hold:
                draining = len(queue) > 0
        if advance:
            for path, offset in PATH_OFFSETS.items():
                position = beat + READ_LEAD + offset
                band = position // (4 * width)
                if position < 0 or band < 1 or band >= bands:
                    continue
                column = (position % (4 * width)) // 4
                if (path == "upper_left" and column == width - 1) or (path == "upper_right" and column == 0):
                    continue
                row = LANES * band - 1
                key = ("path", row, position % (4 * width))
                if key not in written:
                    print(f"read before write: width {width} row {row} position {key[2]}", file=sys.stderr)
                    hazards += 1
                else:
                    margin = beat - written[key]
                    least_margin = margin if least_margin is None else min(least_margin, margin)
            last_lane_slot = beat - 3 - 8 * (LANES - 1)
            if last_lane_slot >= 0:
                band = last_lane_slot // (4 * width)
                position = last_lane_slot % (4 * width)
                row = LANES * band + LANES - 1
                if band < bands and row < rows:
                    column = position // 4
                    queue.append({"kind": "path", "bank": column % 4, "shifts": write_shift,
                                  "row": row, "position": position})
                    if position % 4 == 3:
                        queue.append({"kind": "minima", "bank": 0, "shifts": MINIMA_WRITE_SHIFT,
                                      "row": row, "position": column})
            beat += 1
    return {"bank_holds": bank_holds, "gaps": gaps, "cycles": cycle,
            "least_margin": least_margin, "hazards": hazards}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", type=int, default=16)
    parser.add_argument("--write-shift", type=int, default=PATH_WRITE_SHIFT)
    parser.add_argument("--free-running-queue", action="store_true",
                        help="shift the queue in every cycle and hold only for the clashing write")
    arguments = parser.parse_args()
    failures = 0
    for width in (16, 17, 64, 100, 128, 252, 254, 255, 256):
        for gap_rate in (0.0, 1 / 16, 1 / 4):
            result = simulate(width, arguments.rows, gap_rate, write_shift=arguments.write_shift,
                              free_running=arguments.free_running_queue)
            print(f"width {width:3d} gaps {gap_rate:.3f}: bank holds {result['bank_holds']:5d}, "
                  f"input gaps {result['gaps']:5d}, least read-after-write margin "
                  f"{result['least_margin']} beats, hazards {result['hazards']}, "
                  f"{width * arguments.rows / result['cycles']:.3f} pixels per cycle")
            if result["hazards"]:
                failures += 1
            if width % 4 == 0 and result["bank_holds"]:
                failures += 1
    print("SCHEDULE FAIL" if failures else "SCHEDULE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
