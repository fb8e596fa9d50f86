#!/usr/bin/env python3
"""Stages the PKT_THREAD mutant proofs: RTL copies, one mutated isu_control per task, cell models."""
import argparse
import pathlib
import re
import shutil
import sys

SOURCES = [
    "isu_pkg.sv",
    "isu_sync.sv",
    "isu_reset_sync.sv",
    "isu_cdc_handshake.sv",
    "isu_ring.sv",
    "isu_mbist_ctrl.sv",
    "isu_control.sv",
]

# task name, text of isu_control.sv, its replacement
MUTANTS = [
    ("default_three",
     "    end else begin\n      first_dropped = 2'd0;\n",
     "    end else begin\n      first_dropped = 2'd3;\n"),
    ("mask_dropped",
     ".send_data({pkt_thread & {2{pkt_err}}, ",
     ".send_data({pkt_thread, "),
    ("mask_bit_one",
     "pkt_thread & {2{pkt_err}}",
     "pkt_thread & {pkt_err, 1'b1}"),
    ("priority_swapped",
     "    if (packet_error[0]) begin\n      first_dropped = 2'd0;\n"
     "    end else if (packet_error[1]) begin\n      first_dropped = 2'd1;\n",
     "    if (packet_error[1]) begin\n      first_dropped = 2'd1;\n"
     "    end else if (packet_error[0]) begin\n      first_dropped = 2'd0;\n"),
]

KIT_CELL = re.compile(r"\b(\w+)_ASAP7_75t_L\b")


def fail(message):
    sys.exit(f"make_mutants: {message}")


def write_mutants(original, out):
    for name, old, new in MUTANTS:
        count = original.count(old)
        if count != 1:
            fail(f"{name}: the text to replace occurs {count} times in isu_control.sv, not once")
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "isu_control.sv").write_text(original.replace(old, new), encoding="utf-8")
        print(f"{name}: {folder / 'isu_control.sv'}")


def write_cells(rtl, models, out):
    """Functional models of the kit cells that the RTL instantiates.

    The kit ships RVT models only, so the LVT names are made from them. Specify
    blocks are dropped because the formal front end does not parse their
    conditional paths.
    """
    cells = sorted({match for source in SOURCES
                    for match in KIT_CELL.findall((rtl / source).read_text(encoding="utf-8"))})
    texts = [path.read_text(encoding="utf-8") for path in sorted(models.glob("asap7sc7p5t_*_RVT_*.v"))]
    if not texts:
        fail(f"no cell models in {models}")
    found = []
    for cell in cells:
        pattern = re.compile(rf"^module {cell}_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
        bodies = [body for text in texts for body in pattern.findall(text)]
        if len(bodies) != 1:
            fail(f"{len(bodies)} models of {cell}_ASAP7_75t_R in {models}, not one")
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", bodies[0], flags=re.S)
        found.append(body.replace("_ASAP7_75t_R", "_ASAP7_75t_L"))
    (out / "cells.v").write_text("// made by formal/pkt_thread/make_mutants.py from the kit's cell models\n"
                                 + "\n\n".join(found) + "\n", encoding="utf-8")
    print(f"cells: {', '.join(cells)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, type=pathlib.Path, help="folder of the RTL")
    parser.add_argument("--models", required=True, type=pathlib.Path, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="staging folder")
    args = parser.parse_args()

    copies = args.out / "rtl"
    copies.mkdir(parents=True, exist_ok=True)
    for source in SOURCES:
        if not (args.rtl / source).is_file():
            fail(f"no {args.rtl / source}")
        shutil.copyfile(args.rtl / source, copies / source)

    write_mutants((copies / "isu_control.sv").read_text(encoding="utf-8"), args.out)
    write_cells(copies, args.models, args.out)


if __name__ == "__main__":
    main()
