#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

PROTO = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(PROTO)

MODELS = {
    "messages": "hpm_messages.m",
    "pipeline": "hpm_dirty_pipeline.m",
}

# Each variant turns off one rule of the design and must fail with the named
# message, so every check is seen to fail once.
FAULTS = [
    ("no_recheck_two_slots", "messages",
     {"RECHECK_AT_GRANT": "false"}, "commit with a stale near copy"),
    ("no_recheck_one_slot", "messages",
     {"RECHECK_AT_GRANT": "false", "SLOTS": "1"}, "commit with a stale near copy"),
    ("drain_ends_early", "messages",
     {"DRAIN_UNTIL_EMPTY": "false"}, "return for a tag that is not outstanding"),
    ("drain_ends_early_tag_reused", "messages",
     {"DRAIN_UNTIL_EMPTY": "false", "UNKNOWN_TAG_IS_ERROR": "false"},
     "return carries the data of another read"),
    ("frame_freed_early", "messages",
     {"FREE_AFTER_DRAIN": "false"}, "a free frame has nothing in flight"),
    ("reissue_within_pass", "messages",
     {"LATCH_PASS_LINES": "false"}, "a stale copy is dirty or about to be copied again"),
    ("credits_kept_at_reset", "messages",
     {"CLEAR_CREDITS_AT_RESET": "false"}, "credits are conserved"),
    ("dropped_return_not_credited", "messages",
     {"CREDIT_DROPPED_RETURNS": "false", "CHECK_CREDIT_COUNT": "false", "TAGS": "2"},
     "the engine can always drain to idle"),
    ("no_recheck", "pipeline",
     {"RECHECK_AT_GRANT": "false"}, "commit with a stale near copy"),
    ("requested_read_at_match", "pipeline",
     {"REQUESTED_AT_DIRTY": "false"}, "left the dirty bit clear at the end of t+4"),
    ("clear_after_accept", "pipeline",
     {"CLEAR_AT_PRESENT": "false"}, "a stale copy is dirty or about to be copied again"),
    ("six_stages", "pipeline",
     {"DEPTH": "5"}, "left the dirty bit clear at the end of t+4"),
]


def variant_source(model, overrides):
    with open(os.path.join(PROTO, MODELS[model])) as handle:
        text = handle.read()
    for name, value in overrides.items():
        text, count = re.subn(r"(?m)^(\s*%s:\s*)[^;]+;" % name, r"\g<1>%s;" % value, text)
        if count != 1:
            raise SystemExit("constant %s not found in %s" % (name, MODELS[model]))
    return text


def check(name, model, overrides, workdir, threads):
    source = os.path.join(workdir, name + ".m")
    csource = os.path.join(workdir, name + ".c")
    binary = os.path.join(workdir, name)
    with open(source, "w") as handle:
        handle.write(variant_source(model, overrides))
    subprocess.run(["rumur", "--quiet", "--deadlock-detection", "stuck",
                    "--threads", str(threads), "--output", csource, source], check=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", binary, csource, "-lpthread"], check=True)
    start = time.time()
    result = subprocess.run([binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    seconds = time.time() - start
    with open(os.path.join(workdir, name + ".log"), "w") as handle:
        handle.write(result.stdout)
    states = re.search(r"(\d+) states, (\d+) rules fired", result.stdout)
    message = (re.search(r"error trace for the error:\s*\n\s*\n\s*(.+)", result.stdout) or
               re.search(r"(liveness property .+ violated)", result.stdout))
    return {
        "passed": result.returncode == 0 and "No error found" in result.stdout,
        "states": int(states.group(1)) if states else 0,
        "seconds": seconds,
        "message": message.group(1).strip() if message else "",
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workdir", default=os.path.join(ROOT, "build", "proto"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--models-only", action="store_true")
    args = parser.parse_args()

    for tool in ("rumur", "gcc"):
        if shutil.which(tool) is None:
            print("FAIL %s is not installed (apt package %s)" % (tool, tool))
            return 1
    os.makedirs(args.workdir, exist_ok=True)

    failures = 0
    for model in MODELS:
        outcome = check(model, model, {}, args.workdir, args.threads)
        verdict = "PASS" if outcome["passed"] else "FAIL"
        failures += not outcome["passed"]
        print("%s model %-10s %9d states %7.1f s %s" % (
            verdict, model, outcome["states"], outcome["seconds"], outcome["message"]), flush=True)

    if not args.models_only:
        for name, model, overrides, expected in FAULTS:
            outcome = check(name, model, overrides, args.workdir, args.threads)
            caught = not outcome["passed"] and expected in outcome["message"]
            failures += not caught
            print("%s fault %-28s %9d states %7.1f s %s" % (
                "PASS" if caught else "FAIL", name, outcome["states"],
                outcome["seconds"], outcome["message"] or "no error found"), flush=True)

    print("protocol models: %d failure(s), logs in %s" % (failures, args.workdir))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
