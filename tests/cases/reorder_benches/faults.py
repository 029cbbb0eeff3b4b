#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
TOP = "tests/unit/top/Makefile"
ENGINE = "tests/unit/queue_engine/Makefile"

# name, file, text, replacement, bench makefile, target, reason the run must give
FAULTS = [
    ("younger_last_tag", "rtl/top/rob.sv",
     "read_ok[channel] = two_free[channel] && rd_allowed[channel];",
     "read_ok[channel] = one_free[channel] && rd_allowed[channel];",
     TOP, "rob_tb.one_channel", "read_ok"),
    ("candidate_repeats_take", "rtl/top/rob.sv",
     "candidate[channel] <= channel_take[channel] ? lowest_clear(tag_busy[channel] | candidate_mask[channel])",
     "candidate[channel] <= channel_take[channel] ? lowest_clear(tag_busy[channel])",
     TOP, "rob_tb.mixes", "reused while"),
    ("credit_a_cycle_late", "rtl/top/rob.sv",
     "assign release_cell = head_ready && (egress_credit != '0 || cell_pop);",
     "assign release_cell = head_ready && egress_credit != '0;",
     TOP, "rob_tb.mixes", "not released"),
    ("alternation_kept", "rtl/top/rob.sv",
     "odd_first_next[bank] = write_valid[bank] ? !pick_odd[bank] : bank_odd_first[bank];",
     "odd_first_next[bank] = write_valid[bank] ? pick_odd[bank] : bank_odd_first[bank];",
     TOP, "rob_tb.mixes", "selection gives"),
    ("pick_keeps_flag", "rtl/top/rob.sv",
     "tag_responded[channel] <= (tag_responded[channel] | response_mask[channel]) & ~pick_mask[channel];",
     "tag_responded[channel] <= tag_responded[channel] | response_mask[channel];",
     TOP, "rob_tb.mixes", "return"),
    ("pick_order_reversed", "rtl/top/rob.sv",
     "for (int channel = NUM_CHANNELS - 2; channel >= 0; channel--) begin",
     "for (int channel = 0; channel <= NUM_CHANNELS - 2; channel++) begin",
     TOP, "rob_tb.both_banks", "return of pointer"),
    ("wrong_ret_index", "rtl/top/rob.sv",
     "ret_index <= return_index;",
     "ret_index <= return_index ^ ORDER_BITS'(1);",
     TOP, "rob_tb.mixes", "return of pointer"),
    ("counters_swapped", "rtl/top/rob.sv",
     "stat_corrected <= write_valid & write_corrected;",
     "stat_corrected <= write_valid & write_uncorrectable;",
     TOP, "rob_tb.uncorrectable", "counter pulses"),
    ("south_bit_lost", "rtl/top/rsp_merge.sv",
     "column_word <= {1'b1, south_tag};",
     "column_word <= {1'b0, south_tag};",
     TOP, "rsp_merge_tb", "marks a response"),
    ("return_clears_all_flags", "rtl/top/link_cache.sv",
     "miss_clear[index] = match && held_index == ORDER_BITS'(index);",
     "miss_clear[index] = match;",
     ENGINE, "misses", "cleared without a return"),
    ("miss_sets_neighbour", "rtl/top/link_cache.sv",
     "miss_set[index] = miss_valid && miss_index == ORDER_BITS'(index);",
     "miss_set[index] = miss_valid && miss_index == ORDER_BITS'(index ^ 1);",
     ENGINE, "misses", "set without a miss"),
]


def seed(work, path, text, replacement):
    """a copy of the project whose rtl/ holds the one fault, the rest linked"""
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for entry in os.listdir(ROOT):
        if entry in ("rtl", "build", ".git"):
            continue
        os.symlink(os.path.join(ROOT, entry), os.path.join(work, entry))
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, "rtl"))
    target = os.path.join(work, path)
    with open(target) as handle:
        source = handle.read()
    if source.count(text) != 1:
        return f"the text to change occurs {source.count(text)} times in {path}"
    with open(target, "w") as handle:
        handle.write(source.replace(text, replacement))
    return None


def main():
    parser = argparse.ArgumentParser(description="each fault must fail the bench that covers it, for the reason given")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "reorder_faults"))
    parser.add_argument("names", nargs="*", help="faults to run, all when none")
    options = parser.parse_args()

    failed = 0
    for name, path, text, replacement, makefile, target, reason in FAULTS:
        if options.names and name not in options.names:
            continue
        work = os.path.join(options.build, name)
        problem = seed(os.path.join(work, "tree"), path, text, replacement)
        if problem:
            print(f"{name}: cannot seed the fault, {problem}")
            failed = 1
            continue
        # the benches keep their logs under BUILD, so the reason is looked for there as well
        run = subprocess.run(["make", "-s", "-C", os.path.join(work, "tree"), "-f", makefile, f"BUILD={work}/out", target],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        output = run.stdout
        for log in sorted(os.listdir(os.path.join(work, "out"))) if os.path.isdir(os.path.join(work, "out")) else []:
            if log.endswith(".log"):
                with open(os.path.join(work, "out", log), errors="replace") as handle:
                    output += handle.read()
        with open(os.path.join(work, "run.log"), "w") as handle:
            handle.write(output)
        first = next((line for line in output.splitlines() if reason in line), None)
        if run.returncode == 0:
            print(f"{name}: {target} passed with the fault")
            failed = 1
        elif first is None:
            print(f"{name}: {target} failed without '{reason}', see {work}/run.log")
            failed = 1
        else:
            print(f"{name}: {target} failed as it must: {first.strip()[:160]}")
    sys.exit(failed)


if __name__ == "__main__":
    main()
