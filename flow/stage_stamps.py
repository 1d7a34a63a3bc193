"""Keeps flow stages whose inputs are unchanged in content, and removes those whose inputs changed.

ORFS rebuilds a stage when an input is newer than its result. A fresh checkout gives every file a
new date, so each kept stage's results are touched in stage order after its input digest matches.
"""
import hashlib
import os
import pathlib
import sys
import time

STAGES = [
    ("synth", ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc", "1_synth.odb",
               "1_synth.sdc"]),
    ("floorplan", ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb", "2_2_floorplan_macro.tcl",
                   "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"]),
    ("place", ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_2_place_iop.tcl", "3_3_place_gp.odb",
               "3_4_place_resized.odb", "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"]),
    ("cts", ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"]),
    ("route", ["5_1_grt.odb", "5_1_grt.sdc", "route.guide", "5_2_route.odb", "5_3_fillcell.odb", "5_route.odb",
               "5_route.sdc"]),
    # ORFS's final report is judged by its log, and the DEF and merged GDS follow that log
    ("finish", ["6_1_fill.odb", "6_1_fill.sdc", "log:6_report.log", "6_final.odb", "6_final.sdc", "6_final.def",
                "6_final.v", "6_final.spef", "6_1_merged.gds", "6_final.gds"]),
]


def digest(paths):
    h = hashlib.sha1()
    for path in sorted(paths):
        h.update(path.encode())
        h.update(pathlib.Path(path).read_bytes())
    return h.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stage_stamps.py RESULTS_DIR STAGE=FILE,FILE ...")
    results = pathlib.Path(sys.argv[1])
    inputs = {}
    for argument in sys.argv[2:]:
        stage, _, files = argument.partition("=")
        inputs[stage] = [f for f in files.split(",") if f]
    for stage, _ in STAGES:
        if stage not in inputs:
            sys.exit(f"stage_stamps: no inputs given for stage {stage}")
        for path in inputs[stage]:
            if not pathlib.Path(path).is_file():
                sys.exit(f"stage_stamps: input {path} of stage {stage} is missing")
    results.mkdir(parents=True, exist_ok=True)
    logs = results.parents[3] / "logs" / results.parents[1].name / results.parents[0].name / results.name
    changed = False
    # Kept results get increasing dates in stage order, so each stage stays newer than the one before
    stamp_time = time.time()
    for stage, outputs in STAGES:
        stamp = results / f"{stage}.inputs.sha1"
        # A stage's digest covers its own inputs and every earlier stage's
        current = digest([p for s, _ in STAGES[:[s for s, _ in STAGES].index(stage) + 1] for p in inputs[s]])
        kept = not changed and stamp.is_file() and stamp.read_text().strip() == current
        if kept:
            for name in outputs:
                target = logs / name[4:] if name.startswith("log:") else results / name
                if target.exists():
                    stamp_time += 1
                    os.utime(target, (stamp_time, stamp_time))
            print(f"flow: {stage} inputs unchanged")
        else:
            changed = True
            for name in outputs:
                target = logs / name[4:] if name.startswith("log:") else results / name
                target.unlink(missing_ok=True)
            stamp.write_text(current + "\n")
            print(f"flow: {stage} inputs changed, stage removed")


if __name__ == "__main__":
    main()
