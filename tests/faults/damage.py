#!/usr/bin/env python3
# deliberate test bug: each fault damages one built file of a copied build in place, so that one
# of the project's own checks must fail on it. Run from the copy's root, never on the real build.
import argparse
import os
import re
import sys
from pathlib import Path

FLOW = Path("build/flow")
HANDOFF = Path("build/handoff")


def fail(text):
    sys.exit(f"damage: {text}")


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1)
    if count != 1:
        fail(f"{what} not found")
    return result


# A new file takes the old one's place, so that a build folder of hard links keeps its originals.
def rewrite(path, text):
    fresh = path.with_name(path.name + ".damaged")
    fresh.write_text(text)
    os.replace(fresh, path)


# SCAN CHAIN
# One pin of a flop in the placed netlist is tied low, the flop found by its chain and position in
# the stitching record.
def tie_scan_pin(chain, position, pin):
    path = FLOW / "detail_place/walvis_dpd.v"
    record = [line.split("\t") for line in (FLOW / "scan_stitch/chains.tsv").read_text().splitlines()[1:]]
    flop = next((row[2] for row in record if row[:2] == [str(chain), str(position)]), None)
    if flop is None:
        fail(f"chain {chain} has no position {position} in the stitching record")
    text = path.read_text()
    match = re.search(r"\s\\" + re.escape(flop) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        fail(f"{flop} not in {path}")
    pins = replace_once(match.group(1), r"\." + pin + r"\([^)]*\)", f".{pin}(1'b0)", f"{pin} pin of {flop}")
    rewrite(path, text[:match.start(1)] + pins + text[match.end(1):])
    print(f"damage: {pin} of {flop} tied low in {path}")


# The chain is cut, which the trace finds.
def scan_si_tied():
    tie_scan_pin(5, 100, "SI")


# The chain traces whole but captures functional data at one flop, which only the shift finds.
def scan_se_tied():
    tie_scan_pin(11, 300, "SE")


# The buffer that the hold ECO put in front of the SI pin of chain 15's flop 402 is taken out of
# the final netlist, so the chain is cut after flop 401.
def scan_buffer_removed():
    path = FLOW / "final/walvis_dpd.v"
    record = [line.split("\t") for line in (FLOW / "scan_stitch/chains.tsv").read_text().splitlines()[1:]]
    flop = next((row[2] for row in record if row[:2] == ["15", "402"]), None)
    if flop is None:
        fail("chain 15 has no position 402 in the stitching record")
    text = path.read_text()
    match = re.search(r"\s\\" + re.escape(flop) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        fail(f"{flop} not in {path}")
    net = re.search(r"\.SI\(([^)]*)\)", match.group(1))
    if not net:
        fail(f"{flop} has no SI pin in {path}")
    pattern = r"\n\s*(?:BUF|HB)\w+\s+(\S+)\s+\([^;]*?\.Y\(" + re.escape(net.group(1).strip()) + r"\)[^;]*;"
    buffer = re.search(pattern, text, re.S)
    if not buffer:
        fail(f"no buffer drives the SI pin of {flop} in {path}")
    rewrite(path, text[:buffer.start()] + text[buffer.end():])
    print(f"damage: buffer {buffer.group(1)} before the SI pin of {flop} removed from {path}")


# FOUR-STATE
# The coef_valid flop of the synthesized netlist holds its own output, so no reset reaches it.
def coef_valid_held():
    path = FLOW / "synth/walvis_dpd.v"
    text = path.read_text()
    match = re.search(r"\s\\u_solver\.u_stream\.coef_valid\$\S*\s+\((.*?)\);", text, re.S)
    if not match:
        fail(f"no coef_valid flop in {path}")
    pins = replace_once(match.group(1), r"\.D\([^)]*\)", ".D(coef_valid)", "D pin of the coef_valid flop")
    rewrite(path, text[:match.start(1)] + pins + text[match.end(1):])
    print(f"damage: coef_valid flop holds its output in {path}")


# FLOORPLAN
# coef_valid belongs on the top edge over the solver; it is moved straight down to the bottom edge.
def pin_side():
    path = FLOW / "detail_place/walvis_dpd.def"
    text = path.read_text()
    pattern = r"(- coef_valid \+ NET coef_valid .*?\+ LAYER \S+ \( -?\d+ (-?\d+) \) .*?\+ PLACED \( (-?\d+) )(-?\d+)( \) N ;)"
    match = re.search(pattern, text, re.S)
    if not match:
        fail(f"pin coef_valid not placed with orientation N in {path}")
    low = int(match.group(2))
    rewrite(path, text[:match.start(4)] + str(-low) + text[match.end(4):])
    print(f"damage: coef_valid moved to the bottom edge in {path}")


def macro_turned():
    path = FLOW / "detail_place/walvis_dpd.def"
    text = path.read_text()
    text = replace_once(text, r"(- u_solver_mem0\.u_macro \S+ \+ FIXED \( -?\d+ -?\d+ \) )N ;", r"\1FS ;",
                        "u_solver_mem0.u_macro placed N")
    rewrite(path, text)
    print(f"damage: u_solver_mem0.u_macro flipped to FS in {path}")


# The grade's layout is held to the release's footprint: one macro moves by two M4 tracks.
def macro_moved():
    path = FLOW / "final/walvis_dpd.def"
    text = path.read_text()

    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 160} {match.group(3)}"

    text, count = re.subn(r"(- u_solver_mem0\.u_macro \S+ \+ FIXED \( )(-?\d+) (-?\d+ \) \w+ ;)", shift, text, count=1)
    if count != 1:
        fail("u_solver_mem0.u_macro not found")
    rewrite(path, text)
    print(f"damage: u_solver_mem0.u_macro moved 0.16 um east in {path}")


# CLOCK TREE
# Cells are swapped in the finished DEF only. Their pins keep their names, so the parasitics still fit.
def driver_of(text, load):
    connection = text.find(f"( {load} )")
    if connection < 0:
        fail(f"no net reaches {load}")
    start = text.rfind("\n    - ", 0, connection)
    header = text[start:text.find("+", connection)]
    driver = re.search(r"\( (\S+) (Y|GCLK) \)", header)
    if not driver:
        fail(f"the net of {load} has no driver")
    return driver.group(1)


def swap_master(text, instance, master):
    return replace_once(text, r"(\n    - " + re.escape(instance) + r" )\S+", r"\g<1>" + master, f"component {instance}")


# The leaf buffer of a few broadcast registers becomes the weakest buffer.
def clock_slew():
    path = FLOW / "final/walvis_dpd.def"
    text = path.read_text()
    leaf = driver_of(text, "u_bcast.delayed_load\\[2\\]$_SDFF_PP0_ CLK")
    rewrite(path, swap_master(text, leaf, "BUFx2_ASAP7_75t_R"))
    print(f"damage: {leaf} made BUFx2_ASAP7_75t_R in {path}")


# The last delay cell before the clock tap of u_buffer_a becomes a hold buffer, about 20 ps slower
# at TT, so the macro's clock lead falls to about 39 ps.
def sram_lead():
    path = FLOW / "final/walvis_dpd.def"
    text = path.read_text()
    tap = driver_of(text, "u_buffer_a.u_macro clk")
    delay = driver_of(text, f"{tap} A")
    rewrite(path, swap_master(text, delay, "HB1xp67_ASAP7_75t_R"))
    print(f"damage: {delay} before {tap} made HB1xp67_ASAP7_75t_R in {path}")


# ECO
# The first new flop of the functional ECO loses its scan input in the ECO's final netlist.
def eco_flop_unstitched():
    path = FLOW / "final/walvis_dpd.v"
    text = path.read_text()
    flop = "u_solver.u_stream.clamped_parts[0]$_SDFFE_PP0P_"
    match = re.search(r"\s\\" + re.escape(flop) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        fail(f"{flop} not in {path}")
    pins = replace_once(match.group(1), r"\.SI\([^)]*\)", ".SI(1'b0)", f"SI pin of {flop}")
    rewrite(path, text[:match.start(1)] + pins + text[match.end(1):])
    print(f"damage: SI of {flop} tied low in {path}")


# SLOTS
# The first scripted register of the slice is pushed 2 um to the right in the finished DEF.
def slot_moved():
    path = FLOW / "final/walvis_dpd.def"
    slots = (FLOW / "slice/slots.tsv").read_text().split("\t", 1)
    if len(slots) < 2:
        fail("no slots in the slice table")
    name = slots[0]
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"no units in {path}")
    pattern = r"(- " + re.escape(name.replace("[", "\\[").replace("]", "\\]")) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)"
    match = re.search(pattern, text)
    if not match:
        fail(f"{name} not in {path}")
    moved = int(match.group(2)) + 2 * int(units.group(1))
    rewrite(path, text[:match.start(2)] + str(moved) + text[match.end(2):])
    print(f"damage: {name} moved by 2 um in {path}")


# THRESHOLD VOLTAGE
# Every second cell of the placed netlist becomes its SLVT twin, so the share is 50%.
def slvt_flood():
    path = FLOW / "detail_place/walvis_dpd.v"
    text = path.read_text()
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        if count % 2 or re.match(r"(TAPCELL|FILLER|DECAP)", match.group(2)):
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"

    text = re.sub(r"^(\s*)([A-Za-z]\w*)_ASAP7_75t_(R|L)(\s)", swap, text, flags=re.M)
    if count == 0:
        fail(f"no kit cells in {path}")
    rewrite(path, text)
    print(f"damage: {count // 2} of {count} cells made SLVT in {path}")


# HAND-OFF VIEWS
def group_end(text, start):
    depth = 0
    for brace in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if brace.group(0) == "{" else -1
        if depth == 0:
            return brace.end()
    fail("a Liberty group is not closed")


# The functional SDC reads a file outside the hand-off folder.
def sdc_sources_file():
    path = HANDOFF / "walvis_dpd_func.sdc"
    text = path.read_text()
    rewrite(path, "source /opt/signoff/sdc/helpers.tcl\n" + text)
    print(f"damage: {path} sources a file outside the hand-off")


# The typical view loses the late core_clk to coef_valid arc.
def arc_dropped():
    path = HANDOFF / "walvis_dpd_TT.lib"
    text = path.read_text()
    pin = re.search(r'pin\("?coef_valid"?\)\s*\{', text)
    if not pin:
        fail(f"no pin coef_valid in {path}")
    body = text[pin.start():group_end(text, pin.start())]
    late = []
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        group = body[timing.start():group_end(body, timing.start())]
        if '"core_clk"' in group and "rising_edge" in group and "sdf_cond" not in group:
            late.append(pin.start() + timing.start())
    if len(late) != 1:
        fail(f"{len(late)} late core_clk arcs on coef_valid in {path}")
    start = late[0]
    rewrite(path, text[:start] + text[group_end(text, start):])
    print(f"damage: late core_clk to coef_valid arc removed from {path}")


FAULTS = {
    "eco_flop_unstitched": eco_flop_unstitched,
    "scan_si_tied": scan_si_tied,
    "scan_se_tied": scan_se_tied,
    "scan_buffer_removed": scan_buffer_removed,
    "coef_valid_held": coef_valid_held,
    "pin_side": pin_side,
    "macro_moved": macro_moved,
    "macro_turned": macro_turned,
    "clock_slew": clock_slew,
    "sram_lead": sram_lead,
    "slot_moved": slot_moved,
    "slvt_flood": slvt_flood,
    "arc_dropped": arc_dropped,
    "sdc_sources_file": sdc_sources_file,
}


def main():
    global FLOW
    parser = argparse.ArgumentParser(description="Plant one fault in the built files of a copied build.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--flow", default="build/flow", help="the flow folder of the layout to damage")
    arguments = parser.parse_args()
    FLOW = Path(arguments.flow)
    FAULTS[arguments.fault]()


if __name__ == "__main__":
    main()
