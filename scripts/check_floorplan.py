#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from block_config import design_name

ROOT = Path(__file__).resolve().parent.parent

# ---- Targets ----
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 3.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 8.0
FLUSH_UM = 0.05
CHAIN_LIMIT = 350
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYERS = {"M9"}
CAPTURE_MACRO = "fakeregfile_128x64"
CAPTURE_ORIENTATIONS = ["R0", "MY", "R0", "MY"]
COV_MACRO = "fakeram7_64x28"
COV_ORIENTATION = "R0"
EDGES = {
    "west": [r"dp_clk", r"dp_rst_n", r"adc_.*"],
    "east": [r"cor_.*"],
    "north": [r"hclk", r"hresetn", r"adp_clk", r"adp_rst_n", r"h.*"],
    "south": [r"scan_.*", r"test_.*"],
}

# ---- Database dump ----
# One OpenROAD session writes what the checks need as JSON lines.
DUMP = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]

proc text {value} { string cat \" [string map {\\ {} \" '} $value] \" }
proc emit {args} { puts $::out "\{[join $args ,]\}" }
proc box {rect} { string cat \[ [join [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] ,] \] }

emit "\"kind\":\"design\"" "\"name\":[text [$block getName]]" "\"dbu\":[$block getDbUnitsPerMicron]" \
  "\"die\":[box [$block getDieArea]]" "\"core\":[box [$block getCoreArea]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  emit "\"kind\":\"inst\"" "\"name\":[text [$inst getName]]" "\"master\":[text [$master getName]]" \
    "\"type\":[text [$master getType]]" "\"block\":[$master isBlock]" \
    "\"width\":[$master getWidth]" "\"height\":[$master getHeight]" \
    "\"orient\":[text [$inst getOrient]]" "\"status\":[text [$inst getPlacementStatus]]" \
    "\"box\":[box [$inst getBBox]]"
}

foreach blockage [$block getBlockages] {
  emit "\"kind\":\"blockage\"" "\"soft\":[$blockage isSoft]" "\"box\":[box [$blockage getBBox]]"
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      emit "\"kind\":\"pin\"" "\"name\":[text [$bterm getName]]" "\"signal\":[text [$bterm getSigType]]" \
        "\"layer\":[text [[$shape getTechLayer] getName]]" "\"box\":[box $shape]"
    }
  }
}

# Clock root of a flop, through buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { return [$inst getName] }
    set iterm [$inst findITerm A]
  }
  return ""
}

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source ""
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set source [[$iterm getInst] getName] } }
  }
  emit "\"kind\":\"scan\"" "\"name\":[text [$inst getName]]" \
    "\"root\":[text [clock_root [$inst findITerm CLK]]]" "\"si\":[text $source]"
}
close $out
"""


# ---- Outline ----
# Each block's die comes from the floorplan's own outline script, evaluated
# as the floorplan stage does.
OUTLINE = r"""
source [file join $::env(OUTLINE_ROOT) flow outline.tcl]
puts "$die_w $die_h"
"""


def outline(design):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder, "outline.tcl")
        script.write_text(OUTLINE)
        run = subprocess.run(["tclsh", str(script)], env=dict(os.environ, DESIGN_NAME=design, OUTLINE_ROOT=str(ROOT)),
                             capture_output=True, text=True, timeout=60)
    size = run.stdout.split()
    if run.returncode or len(size) != 2:
        reason = (run.stderr.strip().splitlines() or ["no die_w and die_h"])[0]
        sys.exit(f"check_floorplan: flow/outline.tcl gives no outline for {design}: {reason}")
    return float(size[0]), float(size[1])


def dump(odb):
    with tempfile.TemporaryDirectory() as folder:
        script, facts = Path(folder, "dump.tcl"), Path(folder, "facts.jsonl")
        script.write_text(DUMP)
        env = dict(os.environ, CHECK_ODB=str(odb), DUMP_FILE=str(facts))
        run = subprocess.run(["openroad", "-no_init", "-exit", str(script)], env=env,
                             capture_output=True, text=True, timeout=1800)
        if run.returncode or not facts.exists():
            sys.exit(f"check_floorplan: OpenROAD could not read {odb}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        rows = [json.loads(line) for line in facts.read_text().splitlines()]
    design = next(row for row in rows if row["kind"] == "design")
    return design, [row for row in rows if row["kind"] != "design"]


# ---- Checks ----
def um(design, value):
    return value / design["dbu"]


def gap(first, second):
    """Horizontal and vertical clearance between two boxes, 0 where they meet or overlap."""
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return dx, dy


def spacer(blockages, first, second):
    """Whether hard placement blockages fill the space between two macros, so that it is a spacer and no channel."""
    low_x, high_x = sorted((min(first[2], second[2]), max(first[0], second[0])))
    low_y, high_y = sorted((min(first[3], second[3]), max(first[1], second[1])))
    return any(box[0] <= low_x and high_x <= box[2] and box[1] <= low_y and high_y <= box[3]
               for box in blockages)


def shields(other, first, second):
    """Whether a third macro stands in the space between two others, so that they face no channel."""
    low_x, high_x = sorted((min(first[2], second[2]), max(first[0], second[0])))
    low_y, high_y = sorted((min(first[3], second[3]), max(first[1], second[1])))
    return other[0] < high_x and low_x < other[2] and other[1] < high_y and low_y < other[3]


def check_outline(design, rows, findings, figures, frozen):
    die, core = design["die"], design["core"]
    width, height = um(design, die[2] - die[0]), um(design, die[3] - die[1])
    figures["die_um"] = f"{width:.3f} x {height:.3f}"
    if abs(width - frozen[0]) > 0.0005 or abs(height - frozen[1]) > 0.0005:
        findings.append(f"outline: the die is {width:.3f} x {height:.3f} um, not the frozen "
                        f"{frozen[0]:.3f} x {frozen[1]:.3f} um")
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        findings.append(f"outline: the die is {width / height:.3f}:1, not {ASPECT}:1")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(row["width"] * row["height"] for row in rows if row["kind"] == "inst"
               and (row["block"] or row["type"] in ("CORE", "CORE_WELLTAP"))
               and not re.match(r"(FILLER|DECAP)", row["master"]))
    utilization = 100.0 * used / core_area
    figures["utilization_pct"] = f"{utilization:.2f}"
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        findings.append(f"utilization: {utilization:.2f}% of the core, outside "
                        f"{UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g}%")


def check_macros(design, rows, findings, figures):
    core = design["core"]
    macros = [row for row in rows if row["kind"] == "inst" and row["block"]]
    for row in macros:
        if row["status"] not in ("FIRM", "LOCKED"):
            findings.append(f"macros: {row['name']} is {row['status']}, not fixed")
        sides = [row["box"][0] - core[0], row["box"][1] - core[1], core[2] - row["box"][2], core[3] - row["box"][3]]
        for side, clearance in zip(("west", "south", "east", "north"), sides):
            clearance = um(design, clearance)
            if clearance < -FLUSH_UM or FLUSH_UM < clearance < CHANNEL_UM:
                findings.append(f"keep-out: {row['name']} is {clearance:.3f} um from the core's {side} edge "
                                f"(flush, or at least {CHANNEL_UM:g} um)")

    # A narrow gap is allowed where a hard blockage keeps cells out of it,
    # as between the stacked covariance macros, whose edge pins need it.
    blockages = [row["box"] for row in rows if row["kind"] == "blockage" and not row["soft"]]
    narrowest = math.inf
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            dx, dy = (um(design, value) for value in gap(first["box"], second["box"]))
            overlap = (min(first["box"][2], second["box"][2]) > max(first["box"][0], second["box"][0])
                       and min(first["box"][3], second["box"][3]) > max(first["box"][1], second["box"][1]))
            if overlap:
                findings.append(f"macros: {first['name']} overlaps {second['name']}")
            elif (dx or dy) and not spacer(blockages, first["box"], second["box"]) \
                    and not any(shields(other["box"], first["box"], second["box"])
                                for other in macros if other is not first and other is not second):
                narrowest = min(narrowest, max(dx, dy))
                if max(dx, dy) < CHANNEL_UM:
                    findings.append(f"channel: {max(dx, dy):.3f} um between {first['name']} and {second['name']} "
                                    f"(abutted, or at least {CHANNEL_UM:g} um)")
    figures["narrowest_channel_um"] = f"{narrowest:.3f}"

    capture = sorted((row for row in macros if row["master"] == CAPTURE_MACRO), key=lambda row: row["box"][0])
    if len(capture) != len(CAPTURE_ORIENTATIONS):
        findings.append(f"capture row: {len(capture)} {CAPTURE_MACRO}, planned {len(CAPTURE_ORIENTATIONS)}")
    else:
        for row, orient in zip(capture, CAPTURE_ORIENTATIONS):
            if row["orient"] != orient:
                findings.append(f"orientation: {row['name']} is {row['orient']}, the capture row needs {orient} here")
            if um(design, core[3] - row["box"][3]) > FLUSH_UM:
                findings.append(f"capture row: {row['name']} is not against the north edge")
        if len({row["box"][1] for row in capture}) != 1:
            findings.append("capture row: the macros do not stand in one row")
        names = [row["name"] for row in capture]
        if names != sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
            findings.append(f"capture row: west to east the macros run {names}, not in index order")

    cov = sorted((row for row in macros if row["master"] == COV_MACRO), key=lambda row: -row["box"][1])
    for row in cov:
        if row["orient"] != COV_ORIENTATION:
            findings.append(f"orientation: {row['name']} is {row['orient']}, its pins must face the MAC lanes ({COV_ORIENTATION})")
        if um(design, core[2] - row["box"][2]) > FLUSH_UM:
            findings.append(f"covariance stack: {row['name']} is not against the east edge")
    if len({row["box"][0] for row in cov}) > 1:
        findings.append("covariance stack: the macros do not stand in one column")


def check_pins(design, rows, findings, figures):
    die = design["die"]
    placed = {}
    for row in (row for row in rows if row["kind"] == "pin"):
        box = row["box"]
        if row["signal"] in ("POWER", "GROUND"):
            if row["layer"] not in SUPPLY_PIN_LAYERS:
                findings.append(f"supply pins: {row['name']} has a pin on {row['layer']}, not {sorted(SUPPLY_PIN_LAYERS)}")
            continue
        if row["layer"] not in SIGNAL_LAYERS:
            findings.append(f"layers: pin {row['name']} is on {row['layer']}, above the signal layers")
        edges = [edge for edge, touches in (("west", box[0] == die[0]), ("east", box[2] == die[2]),
                                            ("south", box[1] == die[1]), ("north", box[3] == die[3])) if touches]
        placed[row["name"]] = edges
    for name, edges in sorted(placed.items()):
        bare = re.sub(r"\[\d+\]$", "", name)
        wanted = next(edge for edge, patterns in EDGES.items() if any(re.fullmatch(pattern, bare) for pattern in patterns))
        if edges != [wanted]:
            findings.append(f"pin side: {name} is on {edges or 'no edge'}, planned {wanted}")
    figures["signal_pins"] = str(len(placed))


def check_scan(design, rows, findings, figures):
    flops = {row["name"]: row for row in rows if row["kind"] == "scan"}
    ports = [row["name"] for row in rows if row["kind"] == "pin" and row["name"].startswith("scan_in[")]
    domains = {}
    for row in flops.values():
        domain = ("dp_clk" if row["root"].startswith("u_g_dp_") else "adp_clk" if row["root"].startswith("u_g_adp_")
                  else "hclk" if row["root"].startswith("u_hclk_mux") else None)
        if domain is None:
            findings.append(f"scan: {row['name']} is clocked from {row['root'] or 'nothing'}, outside every domain root")
        row["domain"] = domain
        domains[domain] = domains.get(domain, 0) + 1
    for domain, count in sorted(domains.items(), key=str):
        figures[f"scan_flops_{domain}"] = str(count)

    if not any(row["si"] for row in flops.values()):
        planned = sum(math.ceil(count / CHAIN_LIMIT) for count in domains.values())
        figures["chains_planned"] = str(planned)
        figures["scan_ports"] = str(len(ports))
        if planned > len(ports):
            findings.append(f"scan: {planned} chains of at most {CHAIN_LIMIT} flops are needed, {len(ports)} scan ports exist")
        return

    following = {row["si"]: name for name, row in flops.items() if row["si"]}
    chained = set()
    for port in sorted(ports):
        chain, name = [], following.get(port)
        while name and name not in chained:
            chained.add(name)
            chain.append(name)
            name = following.get(name)
        kinds = {flops[name]["domain"] for name in chain}
        if len(chain) > CHAIN_LIMIT:
            findings.append(f"scan: the chain from {port} holds {len(chain)} flops, over {CHAIN_LIMIT}")
        if len(kinds) > 1:
            findings.append(f"scan: the chain from {port} mixes {sorted(kinds, key=str)}")
        figures[f"chain_{port}"] = str(len(chain))
    if loose := sorted(set(flops) - chained):
        findings.append(f"scan: {len(loose)} scan flops are on no chain from a scan_in port ({', '.join(loose[:3])})")


def check_settings(variables, findings, figures):
    if not variables.exists():
        findings.append(f"settings: {variables} is missing")
        return
    values = dict(re.findall(r'^set env\((\w+)\) "(.*)"$', variables.read_text(), re.M))
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        figures[key.lower()] = values.get(key, "unset")
        if values.get(key) not in SIGNAL_LAYERS:
            findings.append(f"settings: {key} is {values.get(key, 'unset')}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")


def check(odb, block, variables):
    frozen = outline(block)
    design, rows = dump(odb)
    findings, figures = [], {}
    if design["name"] != block:
        findings.append(f"settings: {odb} holds {design['name']}, not {block}")
    check_outline(design, rows, findings, figures, frozen)
    check_macros(design, rows, findings, figures)
    check_pins(design, rows, findings, figures)
    check_scan(design, rows, findings, figures)
    check_settings(variables, findings, figures)
    return findings, figures


# ---- Main ----
def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("odb")
    parser.add_argument("--design", help="block to check against (default: DESIGN_NAME of FLOW_VARS)")
    parser.add_argument("--selftest", action="store_true",
                        help="plant a turned macro, a moved macro, open macro gaps, a misplaced pin and a grown outline in a copy, and expect failures")
    arguments = parser.parse_args()

    # The block is the one that the flow's variables name, unless given
    named = arguments.design or "maribor_hdc"
    variables = Path(os.environ.get("FLOW_VARS") or ROOT / f"build/{named}/orfs/objects/asap7/{named}/base/vars.tcl")
    block = arguments.design or design_name(variables)
    if not block:
        sys.exit(f"check_floorplan: {variables} names no design, give --design")

    if arguments.selftest:
        with tempfile.TemporaryDirectory() as folder:
            broken = Path(folder, "broken.odb")
            env = dict(os.environ, FAULT="floorplan", FAULT_ODB=str(broken), PLACED_ODB=str(arguments.odb))
            run = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts/break_placement.tcl")],
                                 env=env, capture_output=True, text=True, timeout=1800)
            if run.returncode or not broken.exists():
                sys.exit(f"check_floorplan: could not plant the faults:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
            findings, _ = check(broken, block, variables)
        expected = ["orientation:", "keep-out:", "channel:", "pin side: adc_valid", "outline:"]
        missed = [word for word in expected if not any(finding.startswith(word) for finding in findings)]
        for finding in findings:
            print(f"planted  {finding}")
        if missed:
            sys.exit(f"SELFTEST FAIL: the broken floorplan passed {missed}")
        print(f"SELFTEST PASS: the broken floorplan failed {len(findings)} rules")
        return

    findings, figures = check(arguments.odb, block, variables)
    for key, value in figures.items():
        print(f"{key:24s} {value}")
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        sys.exit(1)
    print("FLOORPLAN PASS")


if __name__ == "__main__":
    main()
