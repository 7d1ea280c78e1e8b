import argparse
import gzip
import random
import re
import sys

LANES = 4
COUNTERS = LANES + 4
VERTICAL_READ = LANES
UPPER_LEFT_READ = LANES + 1
UPPER_RIGHT_READ = LANES + 2
MINIMA_READ = LANES + 3
LAST_LANE = LANES - 1
PATH_DEPTH = 9
MINIMA_DEPTH = 8
FLUSH_ADVANCES = 5
CREDITS = 16
REVISIONS = ("base", "eco")
RESET_SET = (256, 64)


def counter_lead(index):
    if index == VERTICAL_READ:
        return 3
    if index == UPPER_LEFT_READ:
        return -1
    if index == UPPER_RIGHT_READ:
        return 7
    if index == MINIMA_READ:
        return 4
    return -8 * index


def start_position(index):
    lead = counter_lead(index)
    return -lead - 1 if lead < 0 else lead


def strip_limits(width, rows):
    return width - 1, (rows - 1) // LANES, (rows - 1) % LANES


class Scheduler:
    """Cycle model of sgm_scheduler at its ports: cost_ready, sum_valid and the credit count.

    The base revision reads sum_credit[0] only. The ECO revision reads
    sum_credit as a count of 0 to 3 and holds the cycle after sum_pause.
    """

    def __init__(self, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.reset()

    def reset(self):
        self.ready = False
        self.input_valid = False
        self.flushing = False
        self.bank_hold = False
        self.flush_remaining = 0
        self.waiting = None
        self.last_column, self.last_band, self.last_band_lane = strip_limits(*RESET_SET)
        self.started = [counter_lead(index) >= 0 for index in range(COUNTERS)]
        self.band = [0] * COUNTERS
        self.column = [start_position(index) // 4 if self.started[index] else 0 for index in range(COUNTERS)]
        self.group = [start_position(index) % 4 if self.started[index] else 0 for index in range(COUNTERS)]
        self.beat_valid = {stage: False for stage in range(2, 7)}
        self.last_lane_valid = {stage: False for stage in range(2, 5)}
        self.last_lane_column = {stage: 0 for stage in range(2, 6)}
        self.group_stage = {stage: 0 for stage in range(2, 6)}
        self.writeback_valid = False
        self.path_due = [(False, 0)] * (PATH_DEPTH + 1)
        self.minima_due = [False] * (MINIMA_DEPTH + 1)
        self.credit_count = CREDITS
        self.sum_valid = False
        self.cost_ready = False
        self.strip_starts = 0

    def commit(self, width, rows):
        self.waiting = strip_limits(width, rows)

    # POSITIONS

    def stepped(self, index):
        band, column, group = self.band[index], self.column[index], self.group[index]
        if group == 3:
            if column == self.last_column:
                return band + 1, 0, 0
            return band, column + 1, 0
        return band, column, group + 1

    def read_wanted(self, index, band, column, group):
        wanted = self.started[index] and band != 0 and band <= self.last_band
        if index == UPPER_LEFT_READ:
            wanted = wanted and column != self.last_column
        if index == UPPER_RIGHT_READ:
            wanted = wanted and column != 0
        if index == MINIMA_READ:
            wanted = wanted and group == 0
        return wanted

    def strip_end(self):
        return (self.started[LAST_LANE] and self.band[LAST_LANE] == self.last_band
                and self.column[LAST_LANE] == self.last_column and self.group[LAST_LANE] == 3)

    def at_strip_start(self):
        return (not self.started[UPPER_LEFT_READ] and self.band[0] == 0
                and self.column[0] == 0 and self.group[0] == 0)

    def slot_valid(self, lane):
        in_strip = (self.band[lane] < self.last_band
                    or (self.band[lane] == self.last_band and lane <= self.last_band_lane))
        return self.input_valid and self.started[lane] and in_strip

    # ONE CLOCK EDGE

    def credits_returned(self, credit):
        if self.revision == "eco":
            return credit & 3
        return credit & 1

    def edge(self, cost_valid, credit, pause):
        """Advance one clk cycle with the inputs that its closing edge samples."""
        returned = self.credits_returned(credit)
        advance = (self.input_valid or self.flushing) and self.ready
        step = advance and self.input_valid
        input_load = cost_valid and self.cost_ready
        strip_end = self.strip_end()
        strip_start = input_load and (strip_end if self.input_valid else self.at_strip_start())

        # Bank hold prediction
        reads_next = []
        for read in range(4):
            index = VERTICAL_READ + read
            if self.input_valid:
                band, column, group = self.stepped(index)
                wanted = not strip_end and self.read_wanted(index, band, column, group)
            else:
                column = self.column[index]
                wanted = self.read_wanted(index, self.band[index], column, self.group[index])
            reads_next.append((wanted, column % 4))
        due_valid, due_bank = self.path_due[PATH_DEPTH - 1]
        clash = reads_next[3][0] and self.minima_due[MINIMA_DEPTH - 1]
        for wanted, bank in reads_next[:3]:
            clash = clash or (wanted and due_valid and bank == due_bank)
        occupied = self.writeback_valid or any(valid for valid, _ in self.path_due[1:PATH_DEPTH])
        hold_after_wait = self.bank_hold and occupied

        # Credit prediction
        issue = advance and self.beat_valid[6]
        if self.beat_valid[6]:
            credit_after_advance = returned != 0 or self.credit_count >= 2
        else:
            credit_after_advance = returned != 0 or self.credit_count != 0
        credit_after_wait = returned != 0 or self.credit_count != 0
        if advance:
            ready_next = credit_after_advance and not clash
            bank_hold_next = clash
        else:
            ready_next = credit_after_wait and not hold_after_wait
            bank_hold_next = hold_after_wait
        if self.revision == "eco" and pause:
            ready_next = False

        # Flush
        flush_next = self.flush_remaining
        if advance and self.flush_remaining:
            flush_next -= 1
        if step and strip_end:
            flush_next = FLUSH_ADVANCES
        if input_load:
            flush_next = 0

        # Write-back queue, before the stage tags move
        if advance or self.bank_hold:
            entry = (self.writeback_valid, self.last_lane_column[5] % 4)
            self.path_due = [(False, 0), entry] + self.path_due[1:PATH_DEPTH]
            minima_entry = self.writeback_valid and self.group_stage[5] == 3
            self.minima_due = [False, minima_entry] + self.minima_due[1:MINIMA_DEPTH]
        if advance:
            self.writeback_valid = self.last_lane_valid[4]
        elif self.bank_hold:
            self.writeback_valid = False

        # Stage tags
        if advance:
            for stage in range(6, 2, -1):
                self.beat_valid[stage] = self.beat_valid[stage - 1]
            self.beat_valid[2] = self.input_valid
            for stage in range(4, 2, -1):
                self.last_lane_valid[stage] = self.last_lane_valid[stage - 1]
            self.last_lane_valid[2] = self.slot_valid(LAST_LANE)
            for stage in range(5, 2, -1):
                self.last_lane_column[stage] = self.last_lane_column[stage - 1]
                self.group_stage[stage] = self.group_stage[stage - 1]
            self.last_lane_column[2] = self.column[LAST_LANE]
            self.group_stage[2] = self.group[0]

        # Position counters, with the strip set of the old strip
        if step:
            lane_zero = (self.band[0], self.column[0], self.group[0])
            for index in range(COUNTERS):
                lead = counter_lead(index)
                if strip_end:
                    self.started[index] = lead >= 0
                    self.band[index] = 0
                    self.column[index] = start_position(index) // 4 if lead >= 0 else 0
                    self.group[index] = start_position(index) % 4 if lead >= 0 else 0
                elif self.started[index]:
                    self.band[index], self.column[index], self.group[index] = self.stepped(index)
                elif lane_zero == (0, start_position(index) // 4, start_position(index) % 4):
                    self.started[index] = True

        # Strip sets
        if strip_start:
            self.strip_starts += 1
            if self.waiting is not None:
                self.last_column, self.last_band, self.last_band_lane = self.waiting
                self.waiting = None

        # Decision flops, credits and ports
        self.ready = ready_next
        self.cost_ready = ready_next
        self.input_valid = input_load or (self.input_valid and not advance)
        self.flushing = flush_next != 0
        self.flush_remaining = flush_next
        self.bank_hold = bank_hold_next
        self.credit_count = min(CREDITS, self.credit_count + returned) - int(issue)
        self.sum_valid = issue
        return {"advance": advance, "issue": issue, "input_load": input_load, "strip_start": strip_start}


# TRACE REPLAY
# The port trace holds, for every clk cycle, the inputs that the closing edge
# samples and the outputs of that cycle. The trace bench's log names the set
# of every strip in the order in which the strips started, and the replay
# commits each set while the strip before it runs.

def read_strips(log_name):
    pattern = re.compile(r"^strip \d+ from beat \d+, clk cycle \d+: .* width (\d+), rows (\d+),")
    strips = []
    with open(log_name) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                strips.append((int(match.group(1)), int(match.group(2))))
    return strips


def replay(trace_name, strips, revision):
    model = Scheduler(revision)
    opener = gzip.open if trace_name.endswith(".gz") else open
    columns = None
    synchronizer = [False, False]
    next_strip = 0
    cycles = 0
    mismatches = 0
    with opener(trace_name, "rt") as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["#", "C"]:
                columns = {name: place for place, name in enumerate(fields[1:])}
                continue
            if not fields or fields[0] != "C":
                continue
            cycles += 1
            value = {name: fields[place] for name, place in columns.items()}

            # The reset acts as soon as the pin falls and ends two edges after it rises
            if value["rst_n"] == "0":
                model.reset()
                synchronizer = [False, False]
                if next_strip < len(strips):
                    model.commit(*strips[next_strip])
            expected = (model.cost_ready, model.sum_valid)
            seen = (value["cost_ready"] == "1", value["sum_valid"] == "1")
            if expected != seen:
                mismatches += 1
                if mismatches <= 5:
                    print(f"clk cycle {value['cycle']}: cost_ready {int(seen[0])} sum_valid {int(seen[1])}, "
                          f"model {int(expected[0])} {int(expected[1])}")
            if value["rst_n"] == "1":
                if synchronizer[1]:
                    result = model.edge(value["cost_valid"] == "1", int(value["sum_credit"], 16),
                                        value["sum_pause"] == "1")
                    if result["strip_start"]:
                        next_strip += 1
                        if next_strip < len(strips):
                            model.commit(*strips[next_strip])
                synchronizer = [True, synchronizer[0]]
    return cycles, mismatches


# SELF-TEST
# Random input gaps, credit returns and pauses against the rules of the
# specification: a pause in cycle n holds n+1, no beat is lost or overwritten,
# beats out equal beats in, and the count stays within 0 to 16. Returns that
# the selector does not owe come only at a full count, and the count plus the
# beats that the selector holds never exceeds its 16 entries.

def self_test(revision, cycles, seed):
    generator = random.Random(seed)
    model = Scheduler(revision)
    failures = []
    widths = (16, 17, 64, 254, 256)
    width, rows = generator.choice(widths), generator.choice((1, 4, 5, 8))
    model.commit(width, rows)
    strip_length = 4 * width * -(-rows // LANES) + 8 * (LANES - 1)
    sent = 0
    beats_in = 0
    beats_out = 0
    held_by_pause = 0
    buffer = 0
    pause_last = False
    for cycle in range(cycles):
        if model.sum_valid:
            beats_out += 1
            buffer += 1
        if pause_last and model.cost_ready:
            failures.append(f"cycle {cycle}: cost_ready high after a pause")
        if model.credit_count < 0 or model.credit_count > CREDITS:
            failures.append(f"cycle {cycle}: credit count {model.credit_count}")
        if model.credit_count + buffer > CREDITS:
            failures.append(f"cycle {cycle}: {model.credit_count} credits with {buffer} beats held")
        cost_valid = generator.random() < 0.9
        returned = min(buffer, generator.choice((0, 0, 1, 1, 2, 3)))
        if revision == "base":
            returned = min(returned, 1)
        buffer -= returned
        credit = returned
        if model.credit_count == CREDITS and buffer == 0 and generator.random() < 0.05:
            credit = generator.choice((1, 2, 3))
        if revision == "base":
            credit |= generator.getrandbits(1) << 1
        pause = generator.random() < 0.1
        held = revision == "eco" and pause_last and (model.input_valid or model.flushing)
        result = model.edge(cost_valid, credit, pause)
        if held and result["advance"]:
            failures.append(f"cycle {cycle}: advance in the cycle after a pause")
        if held:
            held_by_pause += 1
        if result["input_load"]:
            beats_in += 1
            sent += 1
            if sent == strip_length:
                sent = 0
                width, rows = generator.choice(widths), generator.choice((1, 4, 5, 8))
                model.commit(width, rows)
                strip_length = 4 * width * -(-rows // LANES) + 8 * (LANES - 1)
        pause_last = pause and revision == "eco"
        if len(failures) > 5:
            break

    # The last strip is sent to its end and drained with prompt credits
    for _ in range(strip_length * 2 + 64):
        if model.sum_valid:
            beats_out += 1
            buffer += 1
        returned = min(buffer, 3 if revision == "eco" else 1)
        buffer -= returned
        result = model.edge(sent != 0, returned, False)
        if result["input_load"]:
            beats_in += 1
            sent = (sent + 1) % strip_length
    if sent:
        failures.append("the last strip was not sent to its end")
    elif beats_out != beats_in:
        failures.append(f"{beats_in} beats in, {beats_out} out")
    print(f"{revision} revision: {cycles} cycles, {beats_in} beats in, {beats_out} out, "
          f"{model.strip_starts} strips, {held_by_pause} cycles held by a pause")
    for failure in failures[:5]:
        print(failure)
    return len(failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=REVISIONS, default="base")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--replay", metavar="TRACE", help="port trace of scripts/port_trace.sh")
    parser.add_argument("--strips", metavar="LOG", help="run.log of the same trace run")
    arguments = parser.parse_args()
    if arguments.replay:
        if not arguments.strips:
            parser.error("--replay needs --strips")
        cycles, mismatches = replay(arguments.replay, read_strips(arguments.strips), arguments.revision)
        print(f"{cycles} clk cycles replayed, {mismatches} with cost_ready or sum_valid unlike the model")
        print("MODEL FAIL" if mismatches or not cycles else "MODEL PASS")
        return 1 if mismatches or not cycles else 0
    if not arguments.self_test:
        parser.print_usage()
        return 2
    failures = self_test(arguments.revision, arguments.cycles, arguments.seed)
    print("MODEL FAIL" if failures else "MODEL PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
