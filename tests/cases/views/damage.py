#!/usr/bin/env python3
# Damaged copies of the hand-off views

import argparse
import pathlib
import re
import shutil

MOVED_PIN = "l1i_req_valid"
MOVE_UM = 1.08
CHANGED_CORNER = "ff"
CHANGED_PIN = "l1d_req_data[3]"
CHANGED_TYPE = "setup_rising"
CHANGED_TABLE = "rise_constraint"
CHANGE_PS = 10.0


# Move one pin of the abstract along the outline
def move_pin(text):
    start = text.index(f"  PIN {MOVED_PIN}\n")
    end = text.index(f"  END {MOVED_PIN}\n", start)

    def shift(match):
        values = [float(value) for value in match.group(1).split()]
        values[0] += MOVE_UM
        values[2] += MOVE_UM
        return "RECT  " + " ".join(f"{value:g}" for value in values) + " ;"

    block, count = re.subn(r"RECT\s+([-\d.\s]+?)\s*;", shift, text[start:end])
    if count == 0:
        raise SystemExit(f"damage: pin {MOVED_PIN} has no shape in the LEF")
    return text[:start] + block + text[end:]


# Raise one constraint table of the timing model
def change_arc(text):
    start = text.index(f'pin("{CHANGED_PIN}")')
    kind = text.index(f"timing_type : {CHANGED_TYPE};", start)
    table = text.index(CHANGED_TABLE, kind)
    values_start = text.index("values(", table)
    values_end = text.index(");", values_start)

    def raise_value(match):
        return f"{float(match.group(0)) + CHANGE_PS:g}"

    values = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", raise_value, text[values_start + len("values("):values_end])
    return text[:values_start] + "values(" + values + text[values_end:]


def main():
    parser = argparse.ArgumentParser(description="Write damaged copies of the hand-off views.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    views = pathlib.Path(options.views)
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    lef = out / "stlb.lef"
    lef.write_text(move_pin((views / "stlb.lef").read_text()))
    print(f"damage: pin {MOVED_PIN} moved by {MOVE_UM} um in {lef}")
    for corner in ("ss", "tt", "ff"):
        source = views / f"stlb_{corner}.lib"
        target = out / f"stlb_{corner}.lib"
        if corner == CHANGED_CORNER:
            target.write_text(change_arc(source.read_text()))
            print(f"damage: {CHANGED_TYPE} {CHANGED_TABLE} of {CHANGED_PIN} raised by {CHANGE_PS:g} ps in {target}")
        else:
            shutil.copyfile(source, target)

    # List the faults that the check must name
    (out / "expected.txt").write_text(
        f"pin {MOVED_PIN} differs\n"
        f"{CHANGED_CORNER}: setup {CHANGED_PIN} clk rise: Liberty\n"
    )


if __name__ == "__main__":
    main()
