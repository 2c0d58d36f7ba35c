#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Design, Netlist, ScanError, read_models, trace


def tie_pin(text, instance, pin):
    name = re.escape(instance)
    start = re.search(r"\bsg13g2_\w+\s+(?:\\" + name + r"\s+|" + name + r"\s*)\(", text)
    if start is None:
        raise ScanError(f"{instance} not found")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}(1'b0)", statement)
    if count != 1:
        raise ScanError(f"{instance} has {count} {pin} pins")
    return text[:start.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy of a scan netlist with chain 3 cut and chain 5 held out of shift.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cells = read_models([pdk / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
                         pdk / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v"])
    source = Path(arguments.netlist)
    design = Design(Netlist(source), cells)
    stitched = {}
    chains = {chain: trace(design, chain, stitched)[0] for chain in range(8)}

    # the middle flop of chain 3 loses its scan data, and that of chain 5 its scan enable
    cut = chains[3][len(chains[3]) // 2]
    held = chains[5][len(chains[5]) // 2]
    text = tie_pin(source.read_text(), cut, "SCD")
    text = tie_pin(text, held, "SCE")
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"chain 3 cut at flop {len(chains[3]) // 2 + 1} of {len(chains[3])} ({cut}), SCD tied low")
    print(f"chain 5 flop {len(chains[5]) // 2 + 1} of {len(chains[5])} ({held}) out of shift, SCE tied low")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"scan fault: {error}")
        sys.exit(1)
