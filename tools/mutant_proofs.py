#!/usr/bin/env python3
"""Proofs that three surviving mutants cannot be shown at an output, with sby and Yosys.

The sign-off command's mutant draws left these mutants, which no test can catch:

* bank: in hpm_slice_bank.sv, ``clear_now`` stuck at 1 in the flag gate's enable
  (``op_valid | advance | clear_now``), which clocks the flags, the sweep pointer and the clearing flag
  in every cycle. The proof shows that wherever the enable is low after reset, the next state of those
  registers equals their state, so a clock edge there changes nothing.
* slot: in hpm_copy_slot.sv, bit 15 of the all-zero pending map that a poisoned return loads. The proof
  runs the slot and its mutant side by side from one start state, and shows that their outputs stay
  equal (a slot's line only while it requests, since the engine takes it only then), with the maps equal
  in every state that reads them.
* slot_idle: in hpm_copy_slot.sv, the case match of ``if (alloc)`` stuck at 1 in the logic of the pass
  count, which sets an idle slot's pass count to 1. The same side-by-side proof, with the pass count and
  the dirty map free only while the slot is idle, where nothing reads them; an allocation sets both.

The bank's mutant survives in release 1.1's draw, the slot's in both releases' and slot_idle's in release
1.0's. The bad mutants: the bank's flag enable without its step term, and a slot whose allocation leaves line 0 out of
the pending map.

Each proof has three jobs: ``prove`` (k-induction, must pass), ``cover`` (traces that reach the case,
must pass) and ``bad`` (the same proof of a mutant that an output shows, which must fail on an
assertion). The proofs run on a copy of the RTL under OUT with the proof's properties appended; the clock
gate cell and the slice's register file have models written for the proofs in tests/cases/mutant_proofs.

Exit status: 0 when every job ends as it must, 1 when a job ends otherwise, 2 when a job cannot run
(a missing file, an unmatched line of the RTL, a crash, an error or a time-out).
"""
import argparse
import pathlib
import re
import subprocess
import sys

MODELS = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "mutant_proofs" / "cells.sv"
TIMEOUT = 1800

BANK_ENABLE = "assign flag_enable = op_valid | advance | clear_now | ~rst_n;"
BANK_BAD_ENABLE = "assign flag_enable = op_valid | clear_now | ~rst_n;"

BANK_PROPERTIES = """
  // proof: where the flag gate's enable is low after reset, the gated registers' next state is their state
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) reset_seen <= reset_seen | ~rst_n;
  always_comb begin
    assume (scan_en == 1'b0);
    if (!reset_seen) assume (!rst_n);
    // once reset, the sweep pointer is done only when the clearing after reset has ended
    if (reset_seen) assert (!(clearing && pointer[6]));
    if (reset_seen && rst_n && !flag_enable) begin
      assert (flags_next == flags && pointer_next == pointer && clearing_next == clearing);
    end
    cover (reset_seen && rst_n && !flag_enable && pointer[6]);
    cover (reset_seen && rst_n && clear_now);
  end
"""

SLOT_POISON = "          state_next   = ABORT;\n          pending_next = '0;"
SLOT_MUTANT = "          state_next   = ABORT;\n          pending_next = 64'h0000_0000_0000_8000;"
SLOT_ALLOC = "          pass_next    = 3'd1;\n          pending_next = '1;"
SLOT_BAD = "          pass_next    = 3'd1;\n          pending_next = 64'hffff_ffff_ffff_fffe;"
SLOT_IDLE = "      IDLE: begin\n        if (alloc) begin"
SLOT_IDLE_MUTANT = "      IDLE: begin\n        pass_next = 3'd1;\n        if (alloc) begin"
SLOT_PORT_END = "  output logic        poison_abort\n);"

SLOT_PROBES = [("state", "[2:0]"), ("busy_q", ""), ("active", ""), ("inflight", "[6:0]"), ("pass_count", "[2:0]"),
               ("pending", "[63:0]"), ("dirty", "[63:0]"), ("page", "[39:0]"), ("active_page", "[39:0]"),
               ("frame", "[39:0]")]
SLOT_INPUTS = [("clk", ""), ("rst_n", ""), ("scan_en", ""), ("pass_limit", "[2:0]"), ("alloc", ""),
               ("alloc_data", "[79:0]"), ("issue_grant", ""), ("snoop_hit", "[7:0]"), ("snoop_line", "[47:0]"),
               ("return_drop", ""), ("return_poison", ""), ("write_done", ""), ("commit_grant", ""),
               ("commit_ack", ""), ("release_grant", "")]
SLOT_OUTPUTS = [("issue_request", ""), ("issue_line", "[5:0]"), ("commit_request", ""), ("release_request", ""),
                ("busy", ""), ("active", ""), ("active_page", "[39:0]"), ("aborting", ""), ("page", "[39:0]"),
                ("frame", "[39:0]"), ("limit_abort", ""), ("poison_abort", "")]


class CannotRun(Exception):
    pass


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise CannotRun(f"{where}: the line to change is not found once: {old!r}")
    return text.replace(old, new)


def bank_sources(rtl, out):
    """The bank with its properties, and the same with the flag enable's step term removed."""
    source = (rtl / "slice" / "hpm_slice_bank.sv").read_text()
    replace_once(source, BANK_ENABLE, BANK_ENABLE, "hpm_slice_bank.sv")
    cut = source.rindex("endmodule")
    good = source[:cut] + BANK_PROPERTIES + source[cut:]
    (out / "bank.sv").write_text(good)
    (out / "bank_bad.sv").write_text(replace_once(good, BANK_ENABLE, BANK_BAD_ENABLE, "hpm_slice_bank.sv"))
    return ["hpm_clock_gate.sv", "cells.sv"], "hpm_slice_bank"


def slot_copy(source, name, change=None):
    text = source.replace("module hpm_copy_slot (", f"module {name} (", 1)
    ports = ",\n".join(f"  output logic {width} probe_{probe}" for probe, width in SLOT_PROBES)
    text = replace_once(text, SLOT_PORT_END, "  output logic        poison_abort,\n" + ports + "\n);",
                        "hpm_copy_slot.sv")
    cut = text.rindex("endmodule")
    text = text[:cut] + "".join(f"  assign probe_{probe} = {probe};\n" for probe, _ in SLOT_PROBES) + "\n" + text[cut:]
    if change:
        text = replace_once(text, *change, "hpm_copy_slot.sv")
    return text


def slot_miter(mutant, free, cover):
    """FREE: each probe that may differ, with the states (as a Verilog set) in which it must not."""
    lines = ["// the slot and its mutant side by side, on the same inputs", f"module slot_miter_{mutant} ("]
    lines.append(",\n".join(f"  input logic {width} {name}" for name, width in SLOT_INPUTS))
    lines.append(");")
    signals = SLOT_OUTPUTS + [("probe_" + probe, width) for probe, width in SLOT_PROBES]
    for side in "ab":
        lines += [f"  logic {width} {side}_{name};" for name, width in signals]
    for side, module in (("a", "slot_original"), ("b", f"slot_{mutant}")):
        connections = [f".{name}({name})" for name, _ in SLOT_INPUTS]
        connections += [f".{name}({side}_{name})" for name, _ in signals]
        lines.append(f"  {module} u_{side} (\n    " + ",\n    ".join(connections) + "\n  );")
    same_start = " && ".join(f"a_probe_{probe} == b_probe_{probe}" for probe, _ in SLOT_PROBES)
    same_outputs = " && ".join(f"a_{name} == b_{name}" for name, _ in SLOT_OUTPUTS if name != "issue_line")
    same_state = " && ".join(f"a_probe_{probe} == b_probe_{probe}" for probe, _ in SLOT_PROBES if probe not in free)
    held = "\n".join(f"    assert (!(a_probe_state inside {{{states}}}) || a_probe_{probe} == b_probe_{probe});"
                      for probe, states in free.items())
    differs = " || ".join(f"a_probe_{probe} != b_probe_{probe}" for probe in free)
    lines.append(f"""
  // the two copies start from one unknown state and are reset together
  logic first = 1'b1;
  logic reset_seen = 1'b0;
  logic diverged = 1'b0;
  always_ff @(posedge clk) begin
    first <= 1'b0;
    reset_seen <= reset_seen | ~rst_n;
    diverged <= diverged | (reset_seen && rst_n && ({differs}));
  end
  always_comb begin
    assume (scan_en == 1'b0);
    if (first) assume ({same_start});
    if (!reset_seen) assume (!rst_n);
    if (reset_seen) begin
      assert ({same_outputs});
      // the engine takes a slot's line only from a slot that requests
      assert (!a_issue_request || a_issue_line == b_issue_line);
    end
    // the state that both copies share, and the registers that may differ only in states that read
    // none of them (IDLE 0, COPY 1, READY 2, COMMIT 3, ABORT 4, RELEASE 5)
    assert ({same_state});
{held}
    // the case is reached after reset, and the registers differ
    cover (reset_seen && rst_n && {cover} && ({differs}));
    // after that, the slot is allocated again and copies with equal registers
    cover (diverged && rst_n && a_probe_state == 3'd1 && !({differs}));
  end
endmodule
""")
    return "\n".join(lines)


def slot_sources(change, free, cover):
    def make(rtl, out):
        source = (rtl / "copy" / "hpm_copy_slot.sv").read_text()
        (out / "slot_original.sv").write_text(slot_copy(source, "slot_original"))
        (out / "slot_mutant.sv").write_text(slot_copy(source, "slot_mutant", change))
        (out / "slot_bad.sv").write_text(slot_copy(source, "slot_bad", (SLOT_ALLOC, SLOT_BAD)))
        (out / "miter.sv").write_text(slot_miter("mutant", free, cover))
        (out / "miter_bad.sv").write_text(slot_miter("bad", free, cover))
        return ["hpm_copy_lowest.sv", "hpm_clock_gate.sv", "cells.sv"], None
    return make


SLOT_FILES = (["miter.sv", "slot_original.sv", "slot_mutant.sv"], ["miter_bad.sv", "slot_original.sv", "slot_bad.sv"],
              ("slot_miter_mutant", "slot_miter_bad"), 20)
PROOFS = [
    ("bank", bank_sources, ["bank.sv"], ["bank_bad.sv"], ("hpm_slice_bank", "hpm_slice_bank"), 150),
    # the poisoned return's maps: read only in COPY, READY and COMMIT
    ("slot", slot_sources((SLOT_POISON, SLOT_MUTANT), {"pending": "3'd1, 3'd2, 3'd3", "dirty": "3'd1, 3'd2, 3'd3"},
                          "a_probe_state == 3'd4"), *SLOT_FILES),
    # the idle slot's pass count and the dirty map that it masks: free only in IDLE
    ("slot_idle", slot_sources((SLOT_IDLE, SLOT_IDLE_MUTANT),
                               {"pass_count": "[3'd1:3'd7]", "dirty": "[3'd1:3'd7]"}, "a_probe_state == 3'd0"),
     *SLOT_FILES),
]


def job(name, files, good_files, bad_files, good_top, bad_top, cover_depth):
    listed = sorted(set(files + good_files + bad_files))
    return f"""[tasks]
prove
cover
bad

[options]
prove: mode prove
prove: depth 10
bad: mode prove
bad: depth 10
cover: mode cover
cover: depth {cover_depth}
multiclock on

[engines]
smtbmc yices

[script]
~bad: read_slang -D FORMAL {' '.join(good_files + files)} --top {good_top}
bad: read_slang -D FORMAL {' '.join(bad_files + files)} --top {bad_top}
~bad: prep -top {good_top}
bad: prep -top {bad_top}

[files]
""" + "\n".join(listed) + "\n"


def run(folder, name, task):
    """The job's last line: PASS, FAIL or something else, which cannot count as either."""
    log = folder / f"{name}_{task}.log"
    try:
        with open(log, "w") as stream:
            subprocess.run(["sby", "-f", f"{name}.sby", task], cwd=folder, stdout=stream, stderr=subprocess.STDOUT,
                           timeout=TIMEOUT, check=False)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", log
    done = [line for line in log.read_text().splitlines() if re.search(r"\] DONE \(", line)]
    if not done:
        return "NO RESULT", log
    found = re.search(r"DONE \((\w+), rc=(\d+)\)", done[-1])
    if not found:
        return "NO RESULT", log
    verdict, code = found.groups()
    if verdict == "PASS" and code == "0":
        return "PASS", log
    # a failed assertion, with a trace; an error or an undecided induction is neither
    if verdict == "FAIL" and code == "2" and "failed assertion" in log.read_text():
        return "FAIL", log
    return f"{verdict} (rc {code})", log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rtl", type=pathlib.Path, help="the RTL folder (rtl/ of the patched sources)")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    status = 0
    try:
        for path in (args.rtl / "slice" / "hpm_slice_bank.sv", args.rtl / "copy" / "hpm_copy_slot.sv",
                     args.rtl / "copy" / "hpm_copy_lowest.sv", args.rtl / "common" / "hpm_clock_gate.sv", MODELS):
            if not path.is_file():
                raise CannotRun(f"missing {path}")
        for name, make, good, bad, tops, depth in PROOFS:
            folder = args.out / name
            folder.mkdir(parents=True, exist_ok=True)
            for old in folder.glob(f"{name}_*"):
                if old.is_dir():
                    subprocess.run(["rm", "-rf", str(old)], check=True)
            files, _ = make(args.rtl, folder)
            for source in ("copy/hpm_copy_lowest.sv", "common/hpm_clock_gate.sv"):
                (folder / pathlib.Path(source).name).write_text((args.rtl / source).read_text())
            (folder / "cells.sv").write_text(MODELS.read_text())
            (folder / f"{name}.sby").write_text(job(name, files, good, bad, *tops, depth))
            for task, wanted in (("prove", "PASS"), ("cover", "PASS"), ("bad", "FAIL")):
                verdict, log = run(folder, name, task)
                shown = f"{name} {task}: {verdict} (wanted {wanted}); {log}"
                if verdict not in ("PASS", "FAIL"):
                    print(shown + ": the job could not decide")
                    status = 2
                elif verdict != wanted:
                    print(shown)
                    status = max(status, 1)
                else:
                    print(shown)
    except (CannotRun, OSError) as error:
        print(f"mutant_proofs: {error}")
        return 2
    print("mutant proofs: " + ("pass" if status == 0 else "fail"))
    return status


if __name__ == "__main__":
    sys.exit(main())
