# Hand-off views check

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", default=os.environ.get("FLOW_BUILD", "build/denim_sci") + "/views")
parser.add_argument("--lef", help="abstract to check in place of the views' own")
parser.add_argument("--work", help="folder for the check's scripts and logs")
parser.add_argument("--only", choices=["lef", "timing"], help="run one part of the check")
args = parser.parse_args()
work = args.work or args.views + "/check"
os.makedirs(work, exist_ok=True)
failures = []

# Slack tolerance, model against flat, in ps. The model's constraints are
# scalars taken with an ideal edge at the port, so the slew of the top's
# BUFx4 driver, which the flat timing sees at the first gate, moves a
# port's slack by up to 7 ps at SS.
TOLERANCE = 8.0

# Budgets of the integration notes by port prefix, with the scan and reset
# inputs as the functional constraints give them
BUDGETS = [("ibc_", 578), ("src_", 400), ("ref_", 356), ("rec_", 444), ("lvl_", 444), ("cdf_", 400),
           ("ring_in_", 5000), ("ring_out_", 5000), ("scan_", 444), ("rst_n", 0), ("ring_rst_n", 0)]


def fail(message):
    failures.append(message)
    print("check_views: FAIL " + message, flush=True)


def tool(command, name, script):
    """Run a Tcl script in sta or openroad, and return its output lines."""
    path = "%s/%s.tcl" % (work, name)
    open(path, "w").write(script)
    try:
        result = subprocess.run(command + [path], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("%s did not run: %s" % (name, error))
        return []
    open("%s/%s.log" % (work, name), "w").write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    errors = [line for line in lines if re.match(r"(\[ERROR|Error)", line)]
    if result.returncode != 0 or errors or "check_views: done" not in lines:
        fail("%s ended with status %d: %s" % (name, result.returncode, (errors or lines[-1:] or ["no output"])[0]))
    return lines


def tcl_list(items):
    return " ".join("{%s}" % item for item in items)


# Look for every view
views = {kind: "%s/denim_sci%s" % (args.views, kind)
         for kind in ["_slow.lib", "_fast.lib", "_slow_early.lib", "_fast_early.lib", "_func.sdc", "_shift.sdc", ".lef",
                      ".v", ".spef", ".gds"]}
if args.lef:
    views[".lef"] = args.lef
for path in views.values():
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("%s is missing" % path)
if failures:
    sys.exit(1)
print("check_views: found the %d views in %s" % (len(views), args.views), flush=True)

# Read the project's outline, pin edges and libraries
settings = subprocess.run(["tclsh"], input="""
source flow/config.tcl
source flow/setup.tcl
puts "die [expr {[lindex $core_size 0] + 2 * $core_margin}] [expr {[lindex $core_size 1] + 2 * $core_margin}]"
foreach {edge patterns} $pin_edges { puts "edge $edge $patterns" }
foreach corner {slow fast} { puts "libs $corner [concat $cell_libs($corner) $slvt_libs($corner) $macro_libs]" }
puts "tech $tech_lef"
""", capture_output=True, text=True, check=True).stdout.splitlines()
die = [float(value) for value in settings[0].split()[1:]]
edges = [(pattern, line.split()[1]) for line in settings if line.startswith("edge ") for pattern in line.split()[2:]]
libs = {line.split()[1]: line.split()[2:] for line in settings if line.startswith("libs ")}
tech_lef = settings[-1].split()[1]


def edge_of(port):
    return next((edge for pattern, edge in edges if re.fullmatch(pattern.replace("*", ".*"), port)), None)


# LEF: outline, pin edges, and obstructions that cover M1 to M7 and no pin
def check_lef():
    lines = tool(["openroad", "-no_init", "-no_splash", "-exit"], "lef", """
read_lef %s
read_lef %s
set master [[ord::get_db] findMaster denim_sci]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc box {shape} { return "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]" }
puts "size [$master getWidth] [$master getHeight] $dbu"
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] { puts "pin [$term getName] [$term getSigType] [box $shape]" }
  }
}
foreach shape [$master getObstructions] { puts "obs [box $shape]" }
foreach layer [[ord::get_db_tech] getLayers] { puts "spacing [$layer getName] [$layer getSpacing]" }
puts "check_views: done"
""" % (tech_lef, views[".lef"]))
    size = [line.split() for line in lines if line.startswith("size ")]
    if not size:
        fail("the abstract gives no macro denim_sci")
        return
    width, height, dbu = (int(value) for value in size[0][1:])
    if abs(width / dbu - die[0]) > 0.001 or abs(height / dbu - die[1]) > 0.001:
        fail("outline %.3f x %.3f um, the frozen die is %.3f x %.3f um" % (width / dbu, height / dbu, *die))
    if width * height / dbu ** 2 > 58166:
        fail("die area %.0f um2, over 58,166 um2" % (width * height / dbu ** 2))
    pins = [(words[1], words[2], words[3], [int(value) for value in words[4:8]])
            for words in (line.split() for line in lines if line.startswith("pin "))]
    obstructions = [(words[1], [int(value) for value in words[2:6]])
                    for words in (line.split() for line in lines if line.startswith("obs "))]
    spacing = {words[1]: int(words[2]) for words in (line.split() for line in lines if line.startswith("spacing "))}

    # Pin edges
    signals = {name for name, kind, layer, rect in pins if kind not in ("POWER", "GROUND")}
    misplaced = set()
    for name, kind, layer, (x0, y0, x1, y1) in pins:
        if kind in ("POWER", "GROUND"):
            continue
        touches = {"left": x0 <= 0, "right": x1 >= width, "bottom": y0 <= 0, "top": y1 >= height}
        edge = edge_of(re.sub(r"\[\d+\]$", "", name))
        if edge is None or not touches[edge]:
            misplaced.add(name)
            if len(misplaced) <= 5:
                fail("%s is not on the %s edge" % (name, edge))
    if len(misplaced) > 5:
        fail("%d signal pins off their edge in all" % len(misplaced))
    print("check_views: %d signal pins, %d on their edge" % (len(signals), len(signals - misplaced)), flush=True)

    # Obstructions on each routing layer, open only at the pins and their
    # spacing, and none over a pin. The supply straps on M7 are pins, so M7
    # is open along them.
    for layer in ["M%d" % number for number in range(1, 8)]:
        area = sum((x1 - x0) * (y1 - y0) for name, (x0, y0, x1, y1) in obstructions if name == layer)
        space = spacing.get(layer, 0)
        area += sum((min(x1 + space, width) - max(x0 - space, 0)) * (min(y1 + space, height) - max(y0 - space, 0))
                    for name, kind, pin_layer, (x0, y0, x1, y1) in pins if pin_layer == layer)
        if area < 0.999 * width * height:
            fail("obstructions and pins cover %.1f%% of %s" % (100.0 * area / (width * height), layer))
    closed = set()
    for name, kind, layer, (x0, y0, x1, y1) in pins:
        for obstruction_layer, (a0, b0, a1, b1) in obstructions:
            if obstruction_layer == layer and a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1:
                closed.add(name)
    for name in sorted(closed)[:5]:
        fail("an obstruction covers pin %s" % name)
    if len(closed) > 5:
        fail("obstructions cover %d pins in all" % len(closed))
    print("check_views: outline %.3f x %.3f um, %d pin shapes, obstructions on %s" % (
        width / dbu, height / dbu, len(pins), " ".join(sorted({name for name, rect in obstructions}))), flush=True)


# Flat netlist with SPEF and one mode's SDC. Every warning while the SPEF and
# SDC are read fails the check, since a warning there is an object that the
# file names and the netlist does not have.
STA = ["sta", "-no_init", "-no_splash", "-exit"]
FLAT = """
%(libs)s
read_verilog {%(netlist)s}
link_design denim_sci
puts "check_views: reading"
read_spef {%(spef)s}
read_sdc {%(sdc)s}
puts "check_views: read"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
proc report_ports {label} {
  foreach port [get_ports *] {
    puts "$label [get_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
  }
}
report_ports derated
unset_timing_derate
foreach ref {%(references)s} {
  set pin [get_pins $ref]
  puts "reference $ref [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
report_ports nominal
puts "check_views: done"
"""


def read_back(lines, name):
    start = lines.index("check_views: reading") if "check_views: reading" in lines else len(lines)
    end = lines.index("check_views: read") if "check_views: read" in lines else len(lines)
    warnings = [line for line in lines[start:end] if re.match(r"(\[WARNING|Warning)", line)]
    for line in warnings[:5]:
        fail("%s: %s" % (name, line))
    if len(warnings) > 5:
        fail("%s: %d warnings in all" % (name, len(warnings)))
    return not warnings


def slacks(lines, label):
    found = {}
    for words in (line.split() for line in lines if line.startswith(label + " ")):
        found[words[1]] = (words[2], float(words[3]), float(words[4]))
    return found


def check_timing():
    sdc_text = open(views["_func.sdc"]).read()
    references = {}
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{(\S+)\}\]", sdc_text):
        references.setdefault(clock, pin)
    if sorted(references) != ["clk", "ring_clk"]:
        fail("the functional SDC gives port budgets on %s, not on both clocks" % (" ".join(sorted(references)) or "no clock"))
        return
    print("check_views: budgets count from %s" % ", ".join("%s at %s" % item for item in references.items()), flush=True)
    top_constraints = re.findall(r"^(?:create_clock|set_clock_uncertainty|set_case_analysis) .*$", sdc_text, re.M)
    constants = re.findall(r"^set_case_analysis \S+ \[get_ports \{(\S+)\}\]", sdc_text, re.M)
    ports = {}
    for line in open(views[".v"]):
        match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            ports[match.group(4)] = match.groups()[:3]
        if line.startswith("endmodule"):
            break

    # Both modes' SDC on the flat netlist, the functional one at both corners
    for mode, corners in [("func", ["slow", "fast"]), ("shift", ["slow"])]:
        for corner in corners:
            name = "flat_%s_%s" % (mode, corner)
            lines = tool(STA, name, FLAT % dict(
                libs="\n".join("read_liberty {%s}" % lib for lib in libs[corner]), netlist=views[".v"],
                spef=views[".spef"], sdc=views["_%s.sdc" % mode], references=tcl_list(references.values())))
            if read_back(lines, name):
                print("check_views: %s SDC read at %s with no warning, worst setup and hold slack %s ps" % (
                    mode, corner, " and ".join(line.split()[-1] for line in lines if line.startswith("worst slack"))),
                    flush=True)
            if mode == "func":
                compare(corner, lines, references, top_constraints, constants, ports)


# Model in a small top, driven with the budgets from the reference register's
# clock arrival in the flat timing. OpenSTA writes the model without the
# derates, so it is compared with the flat timing at nominal delays, and the
# share of the derates is reported beside it.
def compare(corner, flat_lines, references, top_constraints, constants, ports):
    arrival = {}
    for words in (line.split() for line in flat_lines if line.startswith("reference ")):
        clock = next(clock for clock, pin in references.items() if pin == words[1])
        arrival[clock] = (float(words[2]), float(words[3]))
    derated, nominal = slacks(flat_lines, "derated"), slacks(flat_lines, "nominal")
    if not nominal or len(arrival) != len(references):
        fail("no flat timing at %s" % corner)
        return

    # Write the top
    declarations = ["%s %s%s;" % (kind, "[%s:%s] " % (high, low) if high else "", port)
                    for port, (kind, high, low) in ports.items()]
    top = "module denim_sci_top(%s);\n  %s\n  denim_sci u_block(%s);\nendmodule\n" % (
        ", ".join(ports), "\n  ".join(declarations), ", ".join(".%s(%s)" % (port, port) for port in ports))
    open("%s/top.v" % work, "w").write(top)
    delays = []
    for port, (direction, setup, hold) in nominal.items():
        budget = next((budget for prefix, budget in BUDGETS if port.startswith(prefix)), None)
        if budget is None or port in references:
            continue
        clock = "ring_clk" if port.startswith("ring_") else "clk"
        late, early = arrival[clock]
        sign = 1 if direction == "input" else -1
        command = "set_%s_delay" % direction
        delays.append("%s -clock %s -max %.3f [get_ports {%s}]" % (command, clock, budget + sign * late, port))
        delays.append("%s -clock %s -min %.3f [get_ports {%s}]" % (command, clock, sign * early, port))
    lines = tool(STA, "model_%s" % corner, """
foreach lib {%s} { read_liberty $lib }
read_liberty {%s}
read_liberty -min {%s}
read_verilog %s/top.v
link_design denim_sci_top
%s
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
%s
foreach port [get_ports *] {
  puts "model [get_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
puts "check_views: done"
""" % (tcl_list(libs[corner]), views["_%s.lib" % corner], views["_%s_early.lib" % corner], work,
       "\n".join(top_constraints), "\n".join(delays)))
    model = slacks(lines, "model")
    if not model:
        fail("no model timing at %s" % corner)
        return

    # Port slack, model against flat. Clock ports, constant ports, the resets
    # (which only the SDC bounds) and ports that the flat timing leaves
    # unconstrained (false paths) are left out. A port that reaches no
    # register has no arc in the model, and its flat slack is only the
    # budget against no required time, so it is counted apart.
    compared = 0
    rows = {}
    unused = [port for port in nominal if port in model and max(map(abs, model[port][1:])) > 1e20
              and port not in references and port not in constants and not port.endswith("rst_n")
              and min(map(abs, nominal[port][1:])) < 1e20 and nominal[port][0] == "input"]
    for port, (direction, flat_setup, flat_hold) in nominal.items():
        if port in references or port in constants or port not in model or port.endswith("rst_n") or port in unused:
            continue
        for check, column in [("setup", 1), ("hold", 2)]:
            flat_slack, model_slack, ocv_slack = nominal[port][column], model[port][column], derated[port][column]
            if abs(flat_slack) > 1e20:
                continue
            compared += 1
            difference = model_slack - flat_slack if abs(model_slack) < 1e20 else float("inf")
            row = rows.setdefault((direction, check), {"flat": flat_slack, "model": model_slack, "ocv": ocv_slack,
                                                       "difference": difference, "port": port})
            row["flat"], row["model"], row["ocv"] = min(row["flat"], flat_slack), min(row["model"], model_slack), min(row["ocv"], ocv_slack)
            if abs(difference) > abs(row["difference"]):
                row["difference"], row["port"] = difference, port
            if abs(difference) > TOLERANCE:
                row["over"] = row.get("over", 0) + 1
    for (direction, check), row in sorted(rows.items()):
        print("check_views: %s %s %s worst slack: model %.1f ps, flat %.1f ps (%.1f ps with derates); "
              "largest difference %+.1f ps at %s" % (corner, direction, check, row["model"], row["flat"], row["ocv"],
                                                    row["difference"], row["port"]), flush=True)
        if row.get("over"):
            fail("%s %s %s slack: %d ports differ from the flat timing by more than %.0f ps, up to %+.1f ps at %s" % (
                corner, direction, check, row["over"], TOLERANCE, row["difference"], row["port"]))
    print("check_views: %s: %d inputs reach no register and have no model arc: %s" % (
        corner, len(unused), " ".join(unused)), flush=True)
    if compared < 1000:
        fail("%d port checks compared at %s, too few" % (compared, corner))

    # Arcs the model holds
    library = open(views["_%s.lib" % corner]).read()
    counts = {}
    for clock, kind in re.findall(r'related_pin : "(\w+)";\s*timing_type : (\w+);', library):
        counts[(clock, kind)] = counts.get((clock, kind), 0) + 1
    print("check_views: %s model arcs: %s" % (corner, ", ".join(
        "%s %s %d" % (clock, kind, count) for (clock, kind), count in sorted(counts.items()))), flush=True)
    for clock in references:
        for kind in ["setup_rising", "hold_rising", "rising_edge"]:
            if (clock, kind) not in counts:
                fail("the %s model has no %s arc on %s" % (corner, kind, clock))


if args.only in (None, "lef"):
    check_lef()
if args.only in (None, "timing"):
    check_timing()
if failures:
    print("check_views: FAIL %d findings" % len(failures))
    sys.exit(1)
print("check_views: PASS")
