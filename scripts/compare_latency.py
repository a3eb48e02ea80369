#!/usr/bin/env python3
# Port comparison with a latency table

import argparse
import bisect
import re
import sys
import traceback


def say(text):
    print(f"latency: {text}", flush=True)


# Extra core cycles that A2 adds, by port group
# The recipe fetch reads every other cycle (16 cycles) and the bank read
# takes one more cycle, so a scan's result moves by 17. Register accesses
# keep their latency.
SCAN_SHIFT = 17
HOST_SHIFT = 0

# Cycles from the fall of res_valid that frees the output register to the
# load of a queued entry's low and high word, in A1 and in A2
# Each 32-bit read takes one more cycle in A2. A queue write in progress holds
# the read back by up to two cycles in either revision, and the revisions
# meet the back end's writes at other times, so each revision is held to its
# own row.
QUEUE_GAPS = {"low": (2, 3), "high": (3, 5)}
QUEUE_STALL = 2

# Once the queue has been full, the back end, the I/Q buffer and the lanes
# wait for its reads, and each later bank read starts after the previous
# hand-off. A2's longer queue reads and its 17 cycles per scan then add up
# from scan to scan, which the ports do not show. From the end of the first
# full drain, a result that is neither queued nor on its scan's time is held
# only to come no earlier than its scan allows.
QUEUE_ENTRIES = 128



# Shifts of an axi_clk output whose cause moved by a number of core cycles
# axi_clk runs on every other core_clk edge, so a cause moved by an odd number
# of core cycles meets the other phase and acts one core cycle earlier or later.
def phase(moved):
    return (moved,) if moved % 2 == 0 else (moved - 1, moved + 1)

# Output ports by group
RESULT_PORTS = ("res_valid", "res_data")
HOST_PORTS = ("axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid",
              "axi_rdata", "axi_rresp")
EVENT_PORTS = ("irq",)
CONSTANT_PORTS = ("scan_out",)

# Input ports by the stimulus that they carry
HOST_INPUTS = ("axi_awvalid", "axi_awaddr", "axi_awprot", "axi_wvalid", "axi_wdata", "axi_wstrb", "axi_bready",
               "axi_arvalid", "axi_araddr", "axi_arprot", "axi_rready")
LINK_INPUTS = ("res_ready",)
RESET_INPUTS = ("rst_core_n", "rst_adc_n", "rst_axi_n", "test_mode", "scan_en", "scan_in")
SAMPLE_INPUTS = ("adc_valid", "adc_sos", "adc_data", "adc_pos")
CLOCK_INPUTS = ("core_clk", "adc_clk", "axi_clk_en")

# A beat's samples count only within the 512 beats from its scan's adc_sos,
# because the bank writer ignores the others. The bench fills them from its
# random stream, which the revisions draw from at other times.
SCAN_BEATS = 512


# Ports of the top module, as {name: (direction, width or None)}
def read_ports(rtl):
    ports = {}
    pattern = re.compile(r"^\s*(input|output)\s+(?:logic|wire|reg)?\s*(\[([^:\]]+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?$")
    with open(rtl) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("input", "output"):
                continue
            match = pattern.match(line)
            if not match:
                raise ValueError(f"{rtl}: unparsed port declaration: {line.strip()}")
            width = 1
            if match.group(2):
                width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(3).isdigit() else None
            ports[match.group(5)] = (match.group(1), width)
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    if not outputs:
        raise ValueError(f"{rtl}: no output ports")
    grouped = set(RESULT_PORTS + HOST_PORTS + EVENT_PORTS + CONSTANT_PORTS)
    stray = sorted(set(outputs) - grouped)
    if stray:
        raise ValueError(f"{rtl}: output ports in no group of the latency table: {', '.join(stray)}")
    known = set(HOST_INPUTS + LINK_INPUTS + RESET_INPUTS + SAMPLE_INPUTS + CLOCK_INPUTS)
    stray = sorted(name for name, (direction, _) in ports.items() if direction == "input" and name not in known)
    if stray:
        raise ValueError(f"{rtl}: input ports of no stimulus: {', '.join(stray)}")
    return ports


class Dump:
    """Port changes of one run, beats sampled at adc_clk and the core_clk period."""

    def __init__(self, path, scope, ports):
        self.path = path
        self.changes = {name: [] for name in ports if name not in CLOCK_INPUTS}
        self.beats = []
        self.core_edges = []
        self.core_rises = 0
        self.core_last = None
        self.end = None
        self.read(scope, ports)

    def read(self, scope, ports):
        stack = []
        codes = {}
        widths = {}
        current = {name: None for name in SAMPLE_INPUTS}
        inside = [0]
        time = None
        ended = False
        lines = 0

        def record(code, value):
            for name in codes.get(code, ()):
                if name == "core_clk":
                    if value == "1":
                        if len(self.core_edges) < 3:
                            self.core_edges.append(time)
                        self.core_rises += 1
                        self.core_last = time
                    continue
                if name == "adc_clk":
                    if value == "1" and current["adc_valid"] == "1":
                        count = inside[0]
                        inside[0] = 1 if current["adc_sos"] == "1" else count + 1 if 0 < count < SCAN_BEATS else 0
                        if inside[0]:
                            beat = (current["adc_sos"], current["adc_data"], current["adc_pos"])
                        else:
                            beat = (current["adc_sos"], None, None)
                        self.beats.append((time, beat))
                    continue
                if name == "axi_clk_en":
                    continue
                if widths[name] and len(value) != widths[name]:
                    value = value.rjust(widths[name], "0" if value[0] == "1" else value[0])
                if name in current:
                    current[name] = value
                history = self.changes[name]
                if history and history[-1][0] == time:
                    history[-1] = (time, value)
                else:
                    history.append((time, value))

        with open(self.path) as handle:
            for line in handle:
                lines += 1
                if not ended:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "$scope":
                        stack.append(words[2])
                    elif words[0] == "$upscope":
                        stack.pop()
                    elif words[0] == "$var":
                        if len(stack) >= len(scope) and tuple(stack[-len(scope):]) == scope and words[4] in ports:
                            name = words[4]
                            width = ports[name][1]
                            if width is not None and int(words[2]) != width:
                                raise ValueError(f"{self.path}: {name} is {words[2]} bits in the dump, {width} in the RTL")
                            codes.setdefault(words[3], []).append(name)
                            widths[name] = int(words[2])
                    elif words[0] == "$enddefinitions":
                        ended = True
                        missing = sorted(set(ports) - set(widths))
                        if missing:
                            raise ValueError(f"{self.path}: ports not in the dump: {', '.join(missing)}")
                    continue
                line = line.strip()
                if not line:
                    continue
                head = line[0]
                if head == "#":
                    time = int(line[1:])
                elif head in "01xzXZ":
                    if time is None:
                        raise ValueError(f"{self.path}:{lines}: value before the first time")
                    record(line[1:], head.lower())
                elif head in "bB":
                    value, code = line[1:].split()
                    if time is None:
                        raise ValueError(f"{self.path}:{lines}: value before the first time")
                    record(code, value.lower())
                elif head == "$":
                    continue
                elif head in "rR":
                    code = line.split()[1]
                    if code in codes:
                        raise ValueError(f"{self.path}:{lines}: real value on port {codes[code][0]}")
                else:
                    raise ValueError(f"{self.path}:{lines}: unparsed line: {line[:60]}")
        if not ended:
            raise ValueError(f"{self.path}: no end of definitions")
        if len(self.core_edges) < 3:
            raise ValueError(f"{self.path}: fewer than three rising edges of core_clk")
        self.end = time


class Clock:
    """Rising edges of core_clk up to a time, so a shift counts whole cycles."""

    def __init__(self, dump):
        self.first = dump.core_edges[0]
        self.period = dump.core_edges[2] - dump.core_edges[1]
        if self.period <= 0 or dump.core_edges[1] - dump.core_edges[0] != self.period \
                or dump.core_last - self.first != (dump.core_rises - 1) * self.period:
            raise ValueError(f"{dump.path}: core_clk does not keep one period")

    def edges(self, time):
        if time < self.first:
            return 0
        return (time - self.first) // self.period + 1


# Stimulus streams of a dump, as {name: [(time, value)]}
def streams(dump):
    result = {name: dump.changes[name] for name in HOST_INPUTS + LINK_INPUTS + RESET_INPUTS}
    result["beats"] = dump.beats
    return result


# First change of the stimulus that differs, per stream
# The beats of a scan must also keep their spacing, or the bench drew other
# gaps for them
def divergence(reference, candidate):
    points = {}
    for name in reference:
        ours, theirs = reference[name], candidate[name]
        for index in range(max(len(ours), len(theirs))):
            left = ours[index] if index < len(ours) else None
            right = theirs[index] if index < len(theirs) else None
            if left is None or right is None or left[1] != right[1]:
                points[name] = index
                break
            if name == "beats" and index > 0 and left[1][1] is not None and left[1][0] != "1" \
                    and right[0] - left[0] != theirs[index - 1][0] - ours[index - 1][0]:
                points[name] = index
                break
    return points


class References:
    """Shift of the latest matched stimulus change before a time of the reference run."""

    def __init__(self, names, reference, candidate, limits, clocks, times=False):
        events = []
        for name in names:
            stop = limits.get(name, len(reference[name]))
            for index in range(min(stop, len(reference[name]), len(candidate[name]))):
                left = reference[name][index][0]
                right = candidate[name][index][0]
                events.append((left, right if times else clocks[1].edges(right) - clocks[0].edges(left), name))
        events.sort()
        self.times = [time for time, _, _ in events]
        self.events = events

    def at(self, time):
        index = bisect.bisect_right(self.times, time) - 1
        return self.events[index] if index >= 0 else None


def main():
    parser = argparse.ArgumentParser(description="Compare the output ports of two revisions under a latency table")
    parser.add_argument("rtl", help="top module RTL, for the ports")
    parser.add_argument("reference", help="VCD of the reference revision")
    parser.add_argument("candidate", help="VCD of the revision with the longer reads")
    parser.add_argument("--scope", default="bench.dut", help="instance path of the block in the dumps")
    parser.add_argument("--label", default="", help="name of the run in the messages")
    parser.add_argument("--min-results", type=int, default=1,
                        help="fewest rising edges of res_valid that must be compared")
    parser.add_argument("--no-shift", action="store_true",
                        help="hold every change to the reference's time, for two revisions of equal latency")
    args = parser.parse_args()
    label = f"{args.label}: " if args.label else ""
    scope = tuple(args.scope.split("."))

    try:
        ports = read_ports(args.rtl)
        dumps = [Dump(path, scope, ports) for path in (args.reference, args.candidate)]
        clocks = [Clock(dump) for dump in dumps]
    except (OSError, ValueError, IndexError) as error:
        say(f"{label}ERROR {error}")
        return 2
    if clocks[0].period != clocks[1].period or clocks[0].first != clocks[1].first:
        say(f"{label}ERROR core_clk differs: {clocks[0].period} ps and {clocks[1].period} ps")
        return 2
    scan_shift = 0 if args.no_shift else SCAN_SHIFT
    queue_gaps = {word: (gaps[0], gaps[0]) for word, gaps in QUEUE_GAPS.items()} if args.no_shift else QUEUE_GAPS

    # Cut the comparison where the bench's own stimulus first differs
    inputs = [streams(dump) for dump in dumps]
    points = divergence(*inputs)
    cut = [dumps[0].end + 1, dumps[1].end + 1]
    cut_name = None
    for name, index in points.items():
        for side in (0, 1):
            stream = inputs[side][name]
            time = stream[index][0] if index < len(stream) else dumps[side].end + 1
            if time < cut[side]:
                cut[side] = time
                if side == 0:
                    cut_name = (name, index)
    if cut_name:
        name, index = cut_name
        say(f"{label}the stimulus differs from change {index} of {name}, at {cut[0]} ps of the reference "
            f"and {cut[1]} ps of the candidate; later changes are not compared")

    host = References(HOST_INPUTS + RESET_INPUTS, inputs[0], inputs[1], points, clocks)
    sample = References(("beats",), inputs[0], inputs[1], points, clocks)
    resets = References(RESET_INPUTS, inputs[0], inputs[1], points, clocks, times=True)

    def shift_of(reference, time):
        event = reference.at(time)
        return None if event is None else event[1]

    # Match the changes of each output port in order
    matched = {}
    differences = []
    uncompared = 0
    for name in sorted(name for name, (direction, _) in ports.items() if direction == "output"):
        ours, theirs = dumps[0].changes[name], dumps[1].changes[name]
        pairs = []
        for index in range(max(len(ours), len(theirs))):
            left = ours[index] if index < len(ours) and ours[index][0] < cut[0] else None
            right = theirs[index] if index < len(theirs) and theirs[index][0] < cut[1] else None
            if left is None and right is None:
                uncompared += max(len(ours), len(theirs)) - index
                break
            if left is None or right is None:
                beyond = (left is None and index < len(ours)) or (right is None and index < len(theirs))
                if beyond:
                    uncompared += max(len(ours), len(theirs)) - index
                    break
                differences.append((name, index, "value", left, right))
                break
            if left[1] != right[1]:
                differences.append((name, index, "value", left, right))
                break
            pairs.append((left[0], right[0], left[1]))
        matched[name] = pairs

    counts = {}
    late = []

    def shift(pair):
        return clocks[1].edges(pair[1]) - clocks[0].edges(pair[0])

    # A change at the very time of a reset pin's change in both runs is that
    # reset's own, asynchronous, action
    def by_reset(pair):
        event = resets.at(pair[0])
        return event is not None and event[0] == pair[0] and event[1] == pair[1]

    # A change while a reset pin is held low moves with that reset
    def in_reset(pair, moved):
        for name in ("rst_core_n", "rst_axi_n"):
            history = [dumps[side].changes[name] for side in (0, 1)]
            places = [bisect.bisect_right([time for time, _ in history[side]], pair[side]) - 1 for side in (0, 1)]
            if min(places) < 0 or places[0] != places[1] or history[0][places[0]][1] != "0":
                continue
            if moved == clocks[1].edges(history[1][places[1]][0]) - clocks[0].edges(history[0][places[0]][0]):
                return True
        return False

    # A result is taken at the first edge after its rise with res_ready high,
    # in each run, and res_valid falls there unless another result follows
    ready_times = [[time for time, _ in dump.changes["res_ready"]] for dump in dumps]
    valid_times = [[time for time, _ in dump.changes["res_valid"]] for dump in dumps]

    def taken(side, rise, fall):
        ready = dumps[side].changes["res_ready"]
        times = ready_times[side]
        clock = clocks[side]
        for edge in range(clock.edges(rise) + 1, clock.edges(fall) + 1):
            time = clock.first + (edge - 1) * clock.period
            place = bisect.bisect_left(times, time) - 1
            high = place >= 0 and ready[place][1] == "1"
            if high:
                return time == fall
        return False

    # A queued entry loads its words at fixed gaps after the output register
    # is freed
    def queued(side, time, name):
        valid = dumps[side].changes["res_valid"]
        data = dumps[side].changes["res_data"]
        clock = clocks[side]
        place = bisect.bisect_left(valid_times[side], time) - 1
        if place < 0 or valid[place][1] != "0":
            return False
        fall = clock.edges(valid[place][0])
        rises = place + 1 < len(valid) and valid[place + 1] == (time, "1")
        word = "high" if name == "res_valid" or rises else "low"
        gap = clock.edges(time) - fall
        base = queue_gaps[word][side]
        if not base <= gap <= base + QUEUE_STALL:
            return False
        if word == "high":
            lows = [moment for moment, _ in data if valid[place][0] < moment < time]
            if lows and clock.edges(time) - clock.edges(lows[-1]) != base - queue_gaps["low"][side]:
                return False
        return True

    valid = matched["res_valid"]
    matched_times = [left for left, _, _ in valid]

    # Find the end of the first drain of a full queue
    held_from = None
    run = 0
    for left, right, value in valid:
        if value != "1":
            continue
        run = run + 1 if queued(0, left, "res_valid") and queued(1, right, "res_valid") else 0
        if run == QUEUE_ENTRIES:
            held_from = left
            say(f"{label}the queue drained {QUEUE_ENTRIES} entries in a row by {left} ps; later results are "
                f"held to their scan's time as a lower bound only")
            break

    # Hold each matched change to its group's rule
    for name, pairs in matched.items():
        for index, pair in enumerate(pairs):
            time = pair[0]
            moved = shift(pair)
            rule = None
            if pair[0] == 0 and pair[1] == 0:
                rule = "initial"
            elif by_reset(pair) or in_reset(pair, moved):
                rule = "reset"
            elif name in HOST_PORTS:
                reference = shift_of(host, time)
                if reference is not None and moved - HOST_SHIFT in phase(reference):
                    rule = "host"
            elif name in RESULT_PORTS:
                place = bisect.bisect_left(matched_times, time) - 1
                before = valid[place] if place >= 0 else None
                reference = shift_of(sample, time)
                if name == "res_valid" and pair[2] == "0":
                    if before and before[2] == "1" and taken(0, before[0], pair[0]) and taken(1, before[1], pair[1]):
                        rule = "taken"
                elif reference is not None and moved - reference == scan_shift:
                    rule = "scan"
                elif queued(0, pair[0], name) and queued(1, pair[1], name) \
                        and not (args.no_shift and before and moved != shift(before)):
                    rule = "queue"
                elif held_from is not None and time > held_from and reference is not None \
                        and (moved == reference if args.no_shift else moved >= reference + scan_shift):
                    rule = "held"
            elif name in EVENT_PORTS:
                causes = []
                reference = shift_of(host, time)
                if reference is not None:
                    causes.append(reference + HOST_SHIFT)
                reference = shift_of(sample, time)
                if reference is not None:
                    causes += [reference, reference + scan_shift]
                if any(moved in phase(cause) for cause in causes):
                    rule = "event"
            if rule:
                counts[rule] = counts.get(rule, 0) + 1
            else:
                host_event = host.at(time)
                sample_event = sample.at(time)
                late.append((name, index, pair[0], moved, host_event and host_event[1], sample_event and sample_event[1]))
    for name, index, time, moved, host_moved, sample_moved in late:
        differences.append((name, index, "time", (time, moved), (host_moved, sample_moved)))
    edges = sum(1 for _, _, value in matched["res_valid"] if value == "1")
    total = sum(len(pairs) for pairs in matched.values())
    if differences:
        for name, index, kind, left, right in differences[:8]:
            if kind == "value":
                say(f"{label}DIFF {name}, change {index}: reference {left}, candidate {right}")
            else:
                say(f"{label}DIFF {name}, change {index} at {left[0]} ps: moved {left[1]} cycles, "
                    f"host stimulus moved {right[0]}, samples {right[1]}")
        say(f"{label}FAIL {len(differences)} changes differ")
        return 1
    if edges < args.min_results:
        say(f"{label}ERROR {edges} rising edges of res_valid compared, fewer than {args.min_results}")
        return 2
    rules = ", ".join(f"{count} {rule}" for rule, count in sorted(counts.items()))
    say(f"{label}PASS {total} changes of {len(matched)} output ports ({rules}), {edges} rising edges of res_valid; "
        f"{uncompared} changes after the stimulus differs not compared")
    return 0


# A crash is exit 2, never a difference
if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        status = 2
    sys.exit(status)
