#!/usr/bin/env python3
"""Mutants of the design for the equivalence proofs"""
import os
import sys

EBUF = "rtl/mod/lmr_elastic_buffer.sv"
EBUF_SOURCES = ["rtl/common/lmr_sync.sv", "rtl/common/lmr_sync_areset.sv", "rtl/common/lmr_reset_sync.sv",
                "tb/models/ICGx1_ASAP7_75t_R.v", "rtl/common/lmr_clock_gate.sv", EBUF]
GATE_SOURCES = ["tb/models/ICGx1_ASAP7_75t_R.v", "rtl/common/lmr_clock_gate.sv", "rtl/top/lmr_root_gate.sv"]

UPDATE = """          if (!reader_enable_sync) begin
            write_count <= '0;
          end else begin
            write_count <= write_next;
          end
"""


def rename(module):
    return (f"module {module} ", f"module {module}_mutant ")


# Each variant lists the files that it changes, each with its edits, then the design sources and the
# miter that proves it. Every edit must match exactly once, or the design has moved and the mutant is
# not the one meant.
VARIANTS = {
    # The write count of one writer state follows the write state's update: while the writer waits for
    # the reader to stop, or while it waits for the reader to start
    "wait_stop": {
        "files": [(EBUF, [rename("lmr_elastic_buffer"),
                          ("        WAIT_STOP: begin\n", "        WAIT_STOP: begin\n" + UPDATE)])],
        "sources": EBUF_SOURCES,
        "miter": "ebuf_write_count_miter",
    },
    "wait_start": {
        "files": [(EBUF, [rename("lmr_elastic_buffer"),
                          ("        WAIT_START: begin\n", "        WAIT_START: begin\n" + UPDATE)])],
        "sources": EBUF_SOURCES,
        "miter": "ebuf_write_count_miter",
    },
    # Bit 2 of the write pointer synchronizer's first stage reads 0. The proof holds with at most two word
    # clock edges per core clock cycle, as for any two 1 GHz clocks, and fails with seven, which take the
    # pointer from 0 to 7 (Gray code 00100) between two samples.
    "pointer_sync_bit": {
        "files": [("rtl/common/lmr_sync_areset.sv", [rename("lmr_sync_areset"),
                                                     ("      q <= meta;\n",
                                                      "      q <= meta & ~(WIDTH'(1) << 2);\n")]),
                  (EBUF, [rename("lmr_elastic_buffer"),
                          ("  lmr_sync_areset #(.WIDTH(5)) u_sync_write_pointer (",
                           "  lmr_sync_areset_mutant #(.WIDTH(5)) u_sync_write_pointer (")])],
        "sources": EBUF_SOURCES,
        "miter": "ebuf_pointer_sync_miter",
        "parameters": {"MAX_WORD_EDGES": 2},
    },
    "pointer_sync_bit_fast": {
        "same": "pointer_sync_bit",
        "parameters": {"MAX_WORD_EDGES": 7},
    },
    # The sideband transmitter's queue entries reset to all ones
    "queue_reset": {
        "files": [("rtl/top/lmr_sb_tx.sv", [rename("lmr_sb_tx"),
                                            ("        queue_q[i] <= '0;\n", "        queue_q[i] <= '1;\n")])],
        "sources": ["rtl/top/lmr_top_pkg.sv", "rtl/top/lmr_sb_tx.sv"],
        "miter": "sb_tx_queue_miter",
    },
    # Bit 1 of a PRBS checker's count of matched words reads inverted
    "matched_words": {
        "files": [("rtl/mod/lmr_prbs_check.sv",
                   [rename("lmr_prbs_check"),
                    ("        matched_words <= matched_words + 2'd1;\n",
                     "        matched_words <= (matched_words ^ 2'b10) + 2'd1;\n"),
                    ("        locked <= matched_words == 2'd3;\n",
                     "        locked <= (matched_words ^ 2'b10) == 2'd3;\n")])],
        "sources": ["rtl/mod/lmr_prbs_check.sv"],
        "miter": "prbs_check_miter",
    },
    # The scheduler collects word resets into SWEEP_DONE also while no sweep runs. Two proofs, each with
    # the other block's side of the handshake as a rule that it also checks: the scheduler and its mutant
    # give the same message whenever SWEEP_DONE is outstanding and raise it only when none is, and the
    # transmitter reads the message only while it is outstanding and acknowledges only then.
    "reset_seen_scheduler": {
        "files": [("rtl/top/lmr_scheduler.sv",
                   [rename("lmr_scheduler"),
                    ("      if (state_q != S_IDLE) begin\n        reset_seen_q <= ",
                     "      if (1'b1) begin\n        reset_seen_q <= ")])],
        "sources": ["rtl/top/lmr_top_pkg.sv"] + GATE_SOURCES + ["rtl/top/lmr_scheduler.sv"],
        "miter": "sweep_done_wait_miter",
    },
    "reset_seen_transmitter": {
        "files": [],
        "sources": ["rtl/top/lmr_top_pkg.sv", "rtl/top/lmr_sb_tx.sv"],
        "miter": "sweep_done_read_miter",
    },
    # The repair takes the scheduler's start in every state but the module pick, where the pick's own
    # update of modules_q keeps priority. The proof also shows that the start never comes while the
    # repair is active, and fails once the receiver takes SWEEP_REQ during a repair.
    "repair_start": {
        "files": [("rtl/top/lmr_repair.sv", [rename("lmr_repair"),
                                             ("      case (state_q)\n",
                                              "      if (start && state_q != R_PICK) begin\n"
                                              "        modules_q <= start_modules;\n"
                                              "      end\n\n"
                                              "      case (state_q)\n")])],
        "sources": ["rtl/top/lmr_top_pkg.sv"] + GATE_SOURCES + ["rtl/top/lmr_sb_rx.sv", "rtl/top/lmr_scheduler.sv",
                                                                 "rtl/top/lmr_repair.sv"],
        "miter": "repair_start_miter",
    },
    "repair_start_unguarded": {
        "same": "repair_start",
        "parameters": {"REPAIR_GUARD": 0},
    },
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in VARIANTS:
        sys.exit(f"usage: {sys.argv[0]} {'|'.join(VARIANTS)} ROOT WORK")
    variant, root, work = sys.argv[1:]
    spec = dict(VARIANTS[variant])
    if "same" in spec:
        spec = dict(VARIANTS[spec.pop("same")], **spec)

    # Write each changed file beside the proof, under its module's new name
    mutants = []
    for source, edits in spec["files"]:
        text = open(os.path.join(root, source)).read()
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                sys.exit(f"mutate: '{old.strip()}' found {count} times in {source}, expected once")
            text = text.replace(old, new)
        target = os.path.join(work, os.path.basename(source).replace(".sv", "_mutant.sv"))
        with open(target, "w") as out:
            out.write(f"// Generated by checks/mutants/mutate.py ({variant}) from {source}\n")
            out.write(text)
        mutants.append(target)
        print(f"mutate: {variant} written to {target}", file=sys.stderr)

    # Tell the proof what to read
    here = os.path.dirname(os.path.abspath(__file__))
    for source in spec["sources"]:
        print(f"source {os.path.join(root, source)}")
    for target in mutants:
        print(f"source {target}")
    print(f"source {os.path.join(here, spec['miter'] + '.sv')}")
    print(f"top {spec['miter']}")
    for name, value in spec.get("parameters", {}).items():
        print(f"parameter {name} {value}")


main()
