#!/usr/bin/env python3
"""Checks that the raw resets of slc_top reach only the first stage of a synchronizer."""

# A reset pin changes at any moment, so whatever it reaches without a synchronizer between is
# untimed, and so is whatever the output of a flop that it clears asynchronously reaches.

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "reset-paths"
RAW_RESETS = ["rst_n", "reg_rst_n"]
TEST_MODE = "test_mode"
SYNCHRONIZER = "slc_sync"
KEPT = ["slc_sync", "slc_icg"]
MOST_PRINTS = 25

# Kit cells the wrappers instantiate, as empty boxes
BOXES = """
(* blackbox *)
module ICGx4_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule
(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
endmodule
"""

FLOPS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2",
    "$memwr", "$memwr_v2",
}
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}


def clocked(cell):
    if cell["type"] in ("$memrd", "$memrd_v2"):
        return int(str(cell["parameters"].get("CLK_ENABLE", "0")), 2) != 0
    return cell["type"] in FLOPS


def netlist():
    # Functional mode: test_mode tied low. The wrappers stay cells, and the partitions are read
    # in full, so a flop cleared asynchronously inside one is a source too.
    design = json.loads((ROOT / "designs" / "slc_top.json").read_text())
    top = design["top"]
    BUILD.mkdir(parents=True, exist_ok=True)
    boxes = BUILD / "boxes.v"
    boxes.write_text(BOXES)
    output = BUILD / "top.json"
    script = BUILD / "top.ys"
    script.write_text("\n".join([
        f"read_verilog -sv -lib {boxes}",
        f"read_slang --top {top} --ignore-assertions --keep-hierarchy " + " ".join(design["files"]),
        f"hierarchy -top {top}",
        "setattr -mod -set keep_hierarchy 1 " + " ".join(f"{name}$*" for name in KEPT),
        "proc",
        "flatten",
        f"delete -port {top}/{TEST_MODE}",
        f"cd {top}",
        f"connect -nounset -set {TEST_MODE} 1'b0",
        "cd ..",
        "opt_expr -mux_undef",
        "opt_muxtree",
        "opt_expr",
        "opt_clean",
        f"write_json {output}",
    ]) + "\n")
    log = BUILD / "yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=ROOT,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        print(f"yosys failed; see {log}")
        sys.exit(1)
    return top, json.loads(output.read_text())


def readable(name):
    return name.replace("$flatten\\", "").replace("$driver$", "").replace("\\", "")


def main():
    top, data = netlist()
    module = data["modules"][top]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or net.get("hide_name") == 0):
                names[bit] = readable(name)

    # Loads of every bit: (cell, port)
    loads = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        loads.setdefault(bit, []).append((cell_name, port))
    output_ports = {bit for port in module["ports"].values() if port["direction"] == "output"
                    for bit in port["bits"] if isinstance(bit, int)}

    # Sources: the raw resets, and the outputs of flops that are cleared asynchronously
    sources = {}
    for port in RAW_RESETS:
        for bit in module["ports"][port]["bits"]:
            sources[bit] = port
    for cell_name, cell in module["cells"].items():
        outputs = [bit for port, bits in cell["connections"].items()
                   if cell["port_directions"].get(port) == "output" for bit in bits if isinstance(bit, int)]
        if cell["type"] in ASYNC_FLOPS:
            for bit in outputs:
                sources.setdefault(bit, f"{readable(cell_name)} (cleared asynchronously)")

    # Forward through the logic. A path may end only at the data pin of an slc_sync.
    faults = []
    allowed = []
    for start, origin in sorted(sources.items()):
        seen = {start}
        frontier = [start]
        while frontier:
            bit = frontier.pop()
            if bit in output_ports:
                faults.append(f"{origin} reaches output port {names.get(bit, bit)}")
            for cell_name, port in loads.get(bit, []):
                cell = module["cells"][cell_name]
                kind = cell["type"].split("$")[0] or cell["type"]
                if kind == SYNCHRONIZER and port == "d":
                    allowed.append(f"{origin} -> {readable(cell_name)}.{port}")
                elif clocked(cell) or not kind.startswith("$"):
                    faults.append(f"{origin} reaches {kind} {readable(cell_name)} pin {port} through {names.get(bit, bit)}")
                else:
                    for out_port, bits in cell["connections"].items():
                        if cell["port_directions"].get(out_port) == "output":
                            for out_bit in bits:
                                if isinstance(out_bit, int) and out_bit not in seen:
                                    seen.add(out_bit)
                                    frontier.append(out_bit)

    for line in sorted(set(allowed)):
        print(f"synchronizer: {line}")
    unique = sorted(set(faults))
    (BUILD / "faults.txt").write_text("".join(f"{line}\n" for line in unique))
    for line in unique[:MOST_PRINTS]:
        print(f"FAULT {line}")
    if len(unique) > MOST_PRINTS:
        print(f"... and {len(unique) - MOST_PRINTS} more in {BUILD / 'faults.txt'}")
    if not allowed:
        print("RESET PATHS FAIL: no reset reaches a synchronizer")
        return 1
    if unique:
        print(f"RESET PATHS FAIL: {len(unique)} untimed ends of a raw reset path")
        return 1
    print("RESET PATHS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
