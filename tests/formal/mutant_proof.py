#!/usr/bin/env python3
"""Sequential equivalence proof of one surviving mutant against the RTL."""

import argparse
import os
import re
import shutil
import subprocess
import sys

CONTROL = False
PROVED = r"Property proved|Networks are equivalent|UNSATISFIABLE"
REFUTED = r"was asserted in frame|Networks are NOT EQUIVALENT|(?<!UN)SATISFIABLE"
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Each mutant is the change that sign-off's mutant check reports for it,
# written as edits of RTL lines, the later line first. Every module of the
# scope is copied with a suffix so that both versions can be read into one
# design. Mutants 90 and 101 stand at their own modules, whose ports see the
# difference, since their argument rests on the units around them. Mutants 12,
# 14 and 18 are numbered in the partition's first draw, 29 in its draw on the
# new score unit (where 11, 13 and 4 are the changes of 12, 14 and 18), and 28
# to 101 in the top's. For 29 the harness restates the argument as facts.
# For 12 the RTL copy takes the clock gate as an enable of every register,
# which is what the gate does, and the mutant's copy runs on every edge.
# The mutation of 18 sits in one call of the score unit's prefix adder, so
# the copy gets a second adder with the changed term for that call. The
# score unit was rewritten for the new rank rule after that draw, and 18 now
# stands at the same place in the adder of the rule's threshold product.
RULE_ADD = """  function automatic logic [64:0] prefix_add_rule(input logic [63:0] a, input logic [63:0] b,
                                                  input logic carry_in);
    logic [64:0] generate_bits;
    logic [64:0] propagate_bits;
    logic [64:0] group_generate;
    logic [64:0] group_propagate;
    generate_bits   = {a & b, carry_in};
    propagate_bits  = {a ^ b, 1'b0};
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int level = 0; level < 7; level++)
      for (int i = 0; i < 65; i++)
        if ((i >> level) % 2 == 1) begin
          if (level == 1 && i == 3)
            group_generate[i] = group_generate[i] | (group_propagate[i] & !generate_bits[1]);
          else
            group_generate[i] = group_generate[i]
                                | (group_propagate[i] & group_generate[((i >> level) << level) - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[((i >> level) << level) - 1];
        end
    prefix_add_rule = {group_generate[64], propagate_bits[64:1] ^ group_generate[63:0]};
  endfunction

  typedef enum logic [2:0] {"""

PROJECTION = ["rtl/ifc_projection.sv", "rtl/ifc_proj_mac.sv", "rtl/ifc_proj_column.sv",
              "rtl/ifc_proj_score.sv", "rtl/ifc_proj_cut.sv", "rtl/ifc_proj_compare.sv",
              "rtl/ifc_proj_direction.sv"]

MUTANTS = {
    12: {
        "what": "partition: projection_enable stuck at 1, so the projection's clock never stops",
        "top": "ifc_projection",
        "files": PROJECTION,
        "gated": True,
        "frames": 1,
        "edits": [],
        "control": [("rtl/ifc_projection.sv", 107,
                     "mac_r_free && cov_count > read_prg",
                     "mac_r_free && cov_count >= read_prg")],
        "wrapper": "tests/formal/projection_env.sv",
    },
    18: {
        "what": "partition: ifc_proj_score generate of bit 0 inverted in the carry into bit 3 of rule_scaled",
        "top": "ifc_proj_score",
        "files": ["rtl/ifc_proj_score.sv", "rtl/ifc_proj_cut.sv", "rtl/ifc_proj_compare.sv",
                  "rtl/ifc_proj_column.sv"],
        "edits": [("rtl/ifc_proj_score.sv", 1216,
                   "rule_scaled <= 29'(prefix_add(",
                   "rule_scaled <= 29'(prefix_add_rule("),
                  ("rtl/ifc_proj_score.sv", 100, "  typedef enum logic [2:0] {", RULE_ADD)],
        "control": [("rtl/ifc_proj_score.sv", 146,
                     "assign done    = (state == DONE);",
                     "assign done    = (state == DONE) || (state == SETUP);")],
        "wrapper": "tests/formal/score_env.sv",
    },
    29: {
        "what": "partition: ifc_proj_score layer_n[1][2] inverted while held",
        "top": "ifc_proj_score",
        "files": ["rtl/ifc_proj_score.sv", "rtl/ifc_proj_cut.sv", "rtl/ifc_proj_compare.sv",
                  "rtl/ifc_proj_column.sv"],
        "edits": [("rtl/ifc_proj_score.sv", 911,
                   "    end\n    if (layer_second) begin",
                   "    end else begin\n      layer_n[1][2] <= !layer_n[1][2];\n    end\n"
                   "    if (layer_second) begin"),
                  ("rtl/ifc_proj_score.sv", 905,
                   "layer_n            <= held_n;",
                   "layer_n            <= {held_n[1] ^ 12'h004, held_n[0]};")],
        "control": [("rtl/ifc_proj_score.sv", 905,
                     "layer_n            <= held_n;",
                     "layer_n            <= {held_n[1] ^ 12'h004, held_n[0]};")],
        "frames": 1,
        "wrapper": "tests/formal/layer_env.sv",
    },
    14: {
        "what": "partition: ifc_ingest_buffer occupancy kept through reset",
        "top": "ifc_ingest_buffer",
        "files": ["rtl/ifc_ingest_buffer.sv"],
        "edits": [("rtl/ifc_ingest_buffer.sv", 46,
                   "      occupancy     <= 4'd0;",
                   "      occupancy     <= occupancy_next;")],
        "control": [("rtl/ifc_ingest_buffer.sv", 46,
                     "      occupancy     <= 4'd0;",
                     "      occupancy     <= 4'd1;")],
        "wrapper": "tests/formal/ingest_buffer_env.sv",
    },
    28: {
        "what": "ifc_moment m2[12] inverted while held",
        "top": "ifc_moment",
        "files": ["rtl/ifc_moment.sv", "rtl/ifc_moment_acc.sv"],
        "edits": [("rtl/ifc_moment.sv", 358,
                   "      m2 <= m2_next;\n    end",
                   "      m2 <= m2_next;\n    end else begin\n      m2[12] <= !m2[12];\n    end")],
        "control": [("rtl/ifc_moment.sv", 358,
                     "      m2 <= m2_next;",
                     "      m2 <= m2_next ^ 16'h1000;")],
        "wrapper": "tests/formal/moment_env.sv",
    },
    92: {
        "what": "ifc_proj_direction 'state == ROTATE_WAIT' stuck at 1 in the load of unscaled",
        "top": "ifc_proj_direction",
        "files": ["rtl/ifc_proj_direction.sv", "rtl/ifc_proj_column.sv"],
        "edits": [("rtl/ifc_proj_direction.sv", 606,
                   "else if (state == ROTATE_WAIT && step == 5'd3 && !rank2)",
                   "else if (1'b1 && step == 5'd3 && !rank2)")],
        "wrapper": "tests/formal/direction_env.sv",
    },
    90: {
        "what": "ifc_proj_mac column 0 diff_valid inverted",
        "top": "ifc_proj_mac",
        "frames": 1,
        "files": ["rtl/ifc_proj_mac.sv", "rtl/ifc_proj_column.sv"],
        "edits": [("rtl/ifc_proj_mac.sv", 585,
                   "diff_done  <= diff_valid;",
                   "diff_done  <= (k == 0) ? !diff_valid : diff_valid;"),
                  ("rtl/ifc_proj_mac.sv", 600,
                   "if (sum_valid || diff_valid) begin",
                   "if (sum_valid || ((k == 0) ? !diff_valid : diff_valid)) begin")],
    },
    101: {
        "what": "ifc_classifier write_prg loaded in every cycle",
        "top": "ifc_classifier",
        "files": ["rtl/ifc_classifier.sv", "rtl/ifc_classifier_divider.sv"],
        "edits": [("rtl/ifc_classifier.sv", 659,
                   "    end\n  end",
                   "    end\n    write_prg <= retire_tag[14:7];\n  end"),
                  ("rtl/ifc_classifier.sv", 657,
                   "      write_prg <= retire_tag[14:7];\n",
                   "")],
    },
}


def run(command, log, limit):
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit,
                                  cwd=os.path.dirname(log))
        except subprocess.TimeoutExpired:
            return None
    return done.returncode


def add_gate(text, enable):
    """Give every module a gate_open input, passed to every instance, and with
    enable make it the enable of every register, as the clock gate does."""
    text = re.sub(r"(input\s+logic\s+clk,\n)", r"\1  input  logic gate_open,\n", text)
    text = re.sub(r"(\.clk(\s*)\(clk\),\n(\s*))", r"\1.gate_open\2(gate_open),\n\3", text)
    if enable:
        text = text.replace("always_ff @(posedge clk)", "always_ff @(posedge clk) if (gate_open)")
    return text


def make_copy(spec, out):
    """Write the mutated scope with every module name suffixed by _mutant."""
    names = []
    for path in spec["files"]:
        with open(os.path.join(ROOT, path)) as handle:
            names += re.findall(r"^module\s+(\w+)", handle.read(), re.M)
    copies = []
    for path in spec["files"]:
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        for edit_path, line, old, new in spec["control" if CONTROL else "edits"]:
            if path != edit_path:
                continue
            lines = text.split("\n")
            window = "\n".join(lines[line - 1:line + 3])
            if window.count(old) != 1:
                sys.exit(f"edit of {path}:{line} does not match the RTL")
            start = len("\n".join(lines[:line - 1])) + 1
            text = text[:start] + text[start:].replace(old, new, 1)
        if spec.get("gated"):
            text = add_gate(text, enable=False)
        for name in names:
            text = re.sub(rf"\b{name}\b", f"{name}_mutant", text)
        target = os.path.join(out, "mutant_" + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        copies.append(target)
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", type=int, choices=sorted(MUTANTS))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal"))
    parser.add_argument("--seconds", type=int, default=1800, help="time limit of the proof engine")
    parser.add_argument("--depth", type=int, default=40, help="frames of the trace search")
    parser.add_argument("--control", action="store_true",
                        help="prove a change that does alter the outputs, which must fail")
    args = parser.parse_args()

    global CONTROL
    CONTROL = args.control
    spec = MUTANTS[args.mutant]
    out = os.path.join(args.out, f"mutant{args.mutant}" + ("_control" if args.control else ""))
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    copies = make_copy(spec, out)
    gold = [os.path.join(ROOT, path) for path in spec["files"]]
    if spec.get("gated"):
        gold = []
        for path in spec["files"]:
            with open(os.path.join(ROOT, path)) as handle:
                text = add_gate(handle.read(), enable=True)
            target = os.path.join(out, "gated_" + os.path.basename(path))
            with open(target, "w") as handle:
                handle.write(text)
            gold.append(target)
    top = spec["top"]
    if "wrapper" in spec:
        with open(os.path.join(ROOT, spec["wrapper"])) as handle:
            template = handle.read()
        for kind, module in (("gold", top), ("gate", top + "_mutant")):
            path = os.path.join(out, f"{kind}_env.sv")
            with open(path, "w") as handle:
                handle.write(template.replace("SCOPE_ENV", f"{kind}_env").replace("SCOPE", module)
                             .replace("MUTANT", "1'b1" if kind == "gate" else "1'b0"))
            (gold if kind == "gold" else copies).append(path)
        gold_top, gate_top = "gold_env", "gate_env"
    else:
        gold_top, gate_top = top, top + "_mutant"

    # Miter of both versions, zero start as in sign-off's own proof
    script = os.path.join(out, "miter.ys")
    with open(script, "w") as handle:
        handle.write(f"""read_slang --top {gold_top} --ignore-assertions {' '.join(gold)}
read_slang --top {gate_top} --ignore-assertions {' '.join(copies)}
setattr -mod -unset top
proc
flatten
memory -nomap
memory_map
opt -fast
async2sync
dffunmap
miter -equiv -flatten {gold_top} {gate_top} miter
hierarchy -top miter
opt -fast
setundef -undriven -zero
setundef -init -zero
techmap
opt -fast
dffunmap
techmap
abc -g AND
opt_clean
stat
write_aiger -zinit -map miter.map miter.aig
""")
    yosys_log = os.path.join(out, "miter.log")
    if run(["yosys", "-q", "-l", yosys_log + ".full", "-s", script], yosys_log, 1200) != 0:
        sys.exit(f"mutant {args.mutant}: miter build failed, see {yosys_log}")

    # Signal correspondence by induction over several frames, which merges
    # every register pair that the facts of the harness tie together, then the
    # full sequential prover on whatever is left
    commands = (f"read_aiger miter.aig; strash; print_stats; scorr -F {spec.get('frames', 4)} -v; print_stats; "
                "write_aiger -s reduced.aig; dprove -v")
    abc_log = os.path.join(out, "abc.log")
    code = run(["yosys-abc", "-c", commands], abc_log, args.seconds)
    with open(abc_log) as handle:
        text = handle.read()

    # A miter that the prover leaves open is searched for a trace, the whole
    # miter when signal correspondence ran out of time
    if not re.search(PROVED, text) and not re.search(REFUTED, text):
        search_log = os.path.join(out, "bmc.log")
        aig = "reduced.aig" if os.path.exists(os.path.join(out, "reduced.aig")) else "miter.aig"
        run(["yosys-abc", "-c", f"read_aiger {aig}; bmc3 -F {args.depth} -v"], search_log, args.seconds)
        with open(search_log) as handle:
            text += handle.read()

    if re.search(REFUTED, text):
        print(f"mutant {args.mutant}: NOT EQUIVALENT, the engine found a trace ({spec['what']})")
        for line in text.splitlines():
            if re.search(REFUTED, line):
                print("    " + line.strip())
        return 1
    if re.search(PROVED, text):
        print(f"mutant {args.mutant}: PROVED equivalent ({spec['what']})")
        for line in text.splitlines():
            if re.search(PROVED + r"|RBeg|lat =", line):
                print("    " + re.sub(r"\x1b\[[0-9;]*m", "", line).strip())
        return 0
    if code is None:
        print(f"mutant {args.mutant}: UNDECIDED, no verdict within {args.seconds} s ({spec['what']})")
    else:
        print(f"mutant {args.mutant}: UNDECIDED, no proof and no trace to depth {args.depth} ({spec['what']})")
    return 2


if __name__ == "__main__":
    sys.exit(main())
