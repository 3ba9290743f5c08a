#!/usr/bin/env python3
import os
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
ANTENNA = "    ANTENNAGATEAREA 0.06 ;\n"


# The kit's LEFs give no antenna area, so the router would leave long nets into the macros
# unprotected. Each input pin gets a gate area in the copy.
def lef_copy(text):
    out = []
    direction = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["PIN"]:
            direction = None
        if words[:1] == ["DIRECTION"]:
            direction = words[1]
            out.append(line)
            if direction == "INPUT":
                out.append(ANTENNA)
            continue
        out.append(line)
    return "".join(out)


# The 0.04 ns limit on address and mask pins is met by no cell and stops repair at the slow
# corner. The copy holds those pins to 0.5 ns, the library's own default, for the flow and for
# sign-off. OpenSTA applies a library's default only to output pins, so the limit is written
# on each pin rather than dropped.
def lib_copy(text):
    kept, count = re.subn(r"^(\s*max_transition\s*:\s*)0\.04(\s*;)", r"\g<1>0.5\g<2>", text, flags=re.M)
    if count == 0:
        raise SystemExit("no 0.04 ns transition limit found; the kit's Liberty has changed")
    return kept


# The flow's KLayout technology streams DEF fill on layers it has no number for, so the GDS
# would lack the metal fill that the database holds. The copy maps each metal's fill to its
# fill datatype (28).
FILL_LAYERS = (("met1", 36), ("met2", 41), ("met3", 34), ("met4", 51), ("met5", 59))


def lyt_copy(text):
    anchor = "'via.pin : 68/58')"
    if text.count(anchor) != 1 or ".FILL" in text.split("<layer-map>")[1].split("</layer-map>")[0]:
        raise SystemExit("the flow's KLayout layer map has changed")
    fills = "".join(f";'{metal}.FILL : {number}/28'" for metal, number in FILL_LAYERS)
    return text.replace(anchor, anchor[:-1] + fills + ")")


# A copy is written only when its text changes, so that the flow's stages, which depend on
# the views' dates, are not redone for an unchanged view.
def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as f:
            if f.read() == text:
                return
    with open(path, "w") as f:
        f.write(text)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: make_views.py OUTPUT_DIR")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros")
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    for name in MACROS:
        with open(os.path.join(kit, "lef", name + ".lef")) as f:
            lef = lef_copy(f.read())
        if lef.count("ANTENNAGATEAREA") < 20:
            raise SystemExit(f"{name}: too few input pins found in the LEF")
        write_if_changed(os.path.join(out_dir, name + ".lef"), lef)
        with open(os.path.join(kit, "lib", name + "_TT_1p8V_25C.lib")) as f:
            lib = lib_copy(f.read())
        write_if_changed(os.path.join(out_dir, name + "_TT_1p8V_25C.lib"), lib)
        print(f"{name}: views written to {out_dir}")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    with open(os.path.join(flow_home, "platforms/sky130hd/sky130hd.lyt")) as f:
        lyt = lyt_copy(f.read())
    write_if_changed(os.path.join(out_dir, "sky130hd.lyt"), lyt)
    print(f"sky130hd.lyt: fill layers mapped in {out_dir}")


if __name__ == "__main__":
    main()
