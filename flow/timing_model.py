# Timing model arcs at the port load

import argparse
import bisect
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model", help="model as write_timing_model wrote it")
parser.add_argument("arrivals", help="lines of port, edge, arrival in ps and port load in fF")
parser.add_argument("out")
parser.add_argument("--late", help="late model whose output pins take the early arcs")
parser.add_argument("--library", help="library name of the result")
args = parser.parse_args()
TABLE = re.compile(r'(cell_rise|cell_fall)\((\w+)\) \{\n( *)index_1\("([^"]*)"\);\n *values\("([^"]*)"\);')


def fail(message):
    sys.exit("timing_model: FAIL " + message)


def pins(text):
    spans = {}
    for match in re.finditer(r'^( *)pin\("([^"]+)"\) \{\n', text, re.M):
        end = text.index("\n%s}\n" % match.group(1), match.end()) + len(match.group(1)) + 3
        spans[match.group(2)] = (match.start(), end)
    return sorted(spans.items(), key=lambda item: item[1][0])


def arcs(block):
    return re.findall(r'related_pin : "(\w+)";\s*timing_type : (\w+);', block)


def outputs(text):
    return {name: span for name, span in pins(text)
            if "direction : output;" in text[slice(*span)] and arcs(text[slice(*span)])}


def numbers(text):
    return [float(value) for value in text.split(",")]


def lookup(index, values, load):
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def replace(text, blocks):
    pieces, position = [], 0
    for (start, end), block in sorted(blocks.values()):
        pieces += [text[position:start], block]
        position = end
    return "".join(pieces + [text[position:]])


model = open(args.model).read()
arrivals = {}
for line in open(args.arrivals):
    port, edge, arrival, load = line.split()
    arrivals[(port, edge)] = (float(arrival), float(load))

# Shift each clock-to-output table so that at the SDC's port load it gives
# the block's own arrival. write_timing_model takes the port load off and
# adds it back only through the driving cell's table, so the delay of the
# block's port wire into that load is lost (16 ps on a 24 fF wire at SS).
blocks = {}
shifts = []
for name, (start, end) in outputs(model).items():
    block = model[start:end]
    if len(arcs(block)) != 1:
        fail("%s has %d clock arcs, not one" % (name, len(arcs(block))))
    capacitance = float(re.search(r"capacitance : (\S+);", block).group(1))

    def shift(match):
        edge = match.group(1)[5:]
        if (name, edge) not in arrivals:
            return match.group(0)
        arrival, load = arrivals[(name, edge)]
        index, values = numbers(match.group(4)), numbers(match.group(5))
        offset = arrival - lookup(index, values, capacitance + load)
        shifts.append((abs(offset), offset, name, edge))
        return '%s(%s) {\n%sindex_1("%s");\n%svalues("%s");' % (
            match.group(1), match.group(2), match.group(3), match.group(4), match.group(3),
            ",".join("%.5f" % (value + offset) for value in values))

    blocks[name] = ((start, end), TABLE.sub(shift, block))
model = replace(model, blocks)
if not shifts:
    fail("no output arc of %s has an arrival in %s" % (args.model, args.arrivals))
largest = max(shifts)
print("timing_model: %d clock-to-output tables shifted to the port load, the most by %+.1f ps at %s %s" % (
    len(shifts), largest[1], largest[2], largest[3]))

# Early model: the late model with each output pin's arcs from this one. The
# pin capacitance stays the late one, which the top counts into its load.
if args.late:
    late = open(args.late).read()
    early_pins = outputs(model)
    blocks = {}
    for name, (start, end) in outputs(late).items():
        if name not in early_pins:
            fail("the early model has no arc at %s" % name)
        block, early_block = late[start:end], model[slice(*early_pins[name])]
        if arcs(early_block) != arcs(block):
            fail("%s has arcs %s early and %s late" % (name, arcs(early_block), arcs(block)))
        capacitance = re.search(r"capacitance : \S+;", block).group(0)
        blocks[name] = ((start, end), re.sub(r"capacitance : \S+;", capacitance, early_block, count=1))
    model = replace(late, blocks)
    print("timing_model: %d output pins with early arcs" % len(blocks))
if args.library:
    model, renamed = re.subn(r"^library \(\w+\)", "library (%s)" % args.library, model, count=1, flags=re.M)
    if not renamed:
        fail("no library group in %s" % args.model)
open(args.out, "w").write(model)
print("timing_model: wrote %s" % args.out)
