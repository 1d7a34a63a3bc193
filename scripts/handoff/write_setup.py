#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(reason):
    print(f"write_setup: FAIL {reason}")
    sys.exit(1)


def find(path, pattern, what):
    text = (REPO / path).read_text()
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        fail(f"no {what} in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the technology set-up script of the hand-off")
    parser.add_argument("out")
    args = parser.parse_args()

    grade = (REPO / "constraints/aer_top_grade.tcl").read_text().rstrip()
    limits = find("constraints/aer_top_interface.sdc", r"^set_max_(?:transition|fanout) .*$", "limits")
    rule = find("flow/clock_ndr.tcl", r"^create_ndr -name clock_trunk .*$", "clock routing rule")[0]
    bottom = find("flow/physical.mk", r"^export MIN_ROUTING_LAYER = (\w+)$", "lowest routing layer")[0]
    top = find("flow/physical.mk", r"^export MAX_ROUTING_LAYER = (\w+)$", "highest routing layer")[0]
    supply = find("flow/pdn.tcl", r"^define_pdn_grid -name core_grid .* -pins (\w+)$", "supply pin layer")[0]
    sram = find("flow/config.mk", r"^SRAM_NAME = (\w+)$", "SRAM name")[0]
    used = LAYERS[:LAYERS.index(top) + 1]

    text = f"""# Written by scripts/handoff/write_setup.py from the block's constraints and flow settings.
# Source it with aer_top_corner set to slow or fast. Each session loads one corner, as the block was closed.
set handoff [file dirname [file normalize [info script]]]
set corner [expr {{[info exists ::aer_top_corner] ? $::aer_top_corner : "slow"}}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# KIT AND LIBRARIES
# The SRAM's views come from the kit's own folder, because the platform's Liberty copy states the A_DOUT
# capacitance limit in the wrong unit.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/{sram}.lef
read_lef $handoff/aer_top.lef

# CORNERS
set corners {{
    slow {{sg13g2_stdcell_slow_1p08V_125C {sram}_slow_1p08V_125C slow_1p08V_125C}}
    fast {{sg13g2_stdcell_fast_1p32V_m40C {sram}_fast_1p32V_m55C fast_1p32V_m40C}}
}}
if {{![dict exists $corners $corner]}} {{
    error "aer_top_corner must be slow or fast, not $corner"
}}
lassign [dict get $corners $corner] cells memory ::SIGNOFF_CORNER
read_liberty $platform/lib/$cells.lib
read_liberty $sram/lib/$memory.lib
read_liberty -max $handoff/aer_top_$corner.lib
read_liberty -min $handoff/aer_top_${{corner}}_early.lib

# TIMING GRADE
{grade}

# The block's model already carries the grade of its corner, so it is not derated again
set models [get_lib_cells [list aer_top_$corner/aer_top aer_top_${{corner}}_early/aer_top]]
set_timing_derate -late -cell_delay 1.0 $models
set_timing_derate -early -cell_delay 1.0 $models

# LIMITS
# Called once the chip's clocks are created
proc aer_top_limits {{}} {{
{chr(10).join("    " + line for line in limits)}
}}

# CLOCK ROUTING RULE
# Called once the chip is in the database. Every clock net from the root to the last buffer level takes the rule.
proc aer_top_clock_rule {{}} {{
    {rule}
}}

# LAYERS
# The block uses {bottom} to {top} for signals and Metal1 for its rails. Its supply pins are the {supply}
# straps, which the chip's grid joins from TopMetal2. TopMetal2 over the block is the chip's.
set aer_top_layers {{{" ".join(used)}}}
set aer_top_supply_layer {supply}
"""
    Path(args.out).write_text(text)
    print(f"write_setup: {args.out}")


if __name__ == "__main__":
    main()
