#!/usr/bin/env python3
"""Build the run-time copy of the sky130hd platform with the yield rules and the SRAM views."""
import argparse
import json
import os
import re
import shutil
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import reserved_tracks  # noqa: E402

SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# Depth of the port-0 band (um) in which the met4 blockage is replaced by the GDS's own met4.
# The ring's met3 lies within 6.5 um of the edge and the array's met4 starts at 6.12 um.
PORT0_BAND = 6.12
ANTENNA_GATE_AREA = 0.06


def lef_rects(text):
    pins, obs = [], []
    for match in re.finditer(r"^   PIN (\S+)\n(.*?)^   END \1", text, re.S | re.M):
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.append((layer, *map(float, words[1:5])))
    obs_text = text[text.index("\n   OBS"):]
    layer = None
    for line in obs_text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obs.append((layer, *map(float, words[1:5])))
    return pins, obs


def gds_met4_in_band(gds, name, band):
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(name)
    metal = kdb.Region(cell.begin_shapes_rec(layout.layer(71, 20))).merged()
    width = cell.dbbox().width()
    window = kdb.Region(kdb.DBox(0, 0, width, band).to_itype(layout.dbu))
    return metal & window, layout.dbu


def write_lef(source, target, gds, name):
    text = open(source).read()
    pins, obs = lef_rects(text)

    # GDS met4 in the band, less the pin shapes, becomes the band's blockage
    band_metal, dbu = gds_met4_in_band(gds, name, PORT0_BAND)
    pin_region = kdb.Region()
    for layer, x1, y1, x2, y2 in pins:
        if layer == "met4":
            pin_region.insert(kdb.DBox(x1, y1, x2, y2).to_itype(dbu))
    band_obs = []
    for polygon in (band_metal - pin_region).each():
        box = polygon.bbox()
        band_obs.append(("met4", box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))

    kept = []
    for layer, x1, y1, x2, y2 in obs:
        if layer == "met4" and y1 < PORT0_BAND:
            if y2 <= PORT0_BAND:
                continue
            y1 = PORT0_BAND
        kept.append((layer, x1, y1, x2, y2))
    kept += band_obs

    lines = ["   OBS"]
    for layer in sorted({rect[0] for rect in kept}):
        lines.append("   LAYER  %s ;" % layer)
        for rect in kept:
            if rect[0] == layer:
                lines.append("      RECT  %.3f %.3f %.3f %.3f ;" % rect[1:])
    lines.append("   END")
    start = text.index("\n   OBS") + 1
    end = text.index("   END\n", start) + len("   END\n")
    text = text[:start] + "\n".join(lines) + "\n" + text[end:]

    # Input pins carry a gate area so that the router's antenna repair protects them
    text = text.replace("DIRECTION INPUT ;", "DIRECTION INPUT ;\n      ANTENNAGATEAREA %.2f ;" % ANTENNA_GATE_AREA)
    text = text.replace("VERSION 5.4 ;", "VERSION 5.7 ;")
    open(target, "w").write(text)
    return len(band_obs)


def write_lib(source, target):
    text = open(source).read()
    # The 0.04 ns limit on address and mask pins is met by no cell and stops repair_design.
    text, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    open(target, "w").write(text)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    here = os.path.dirname(os.path.abspath(__file__))
    source = os.path.join(flow_home, "platforms", "sky130hd")
    target = os.path.abspath(args.target)
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)

    # SRAM VIEWS
    macros = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(os.path.join(target, "sram"))
    for name in SRAMS:
        band = write_lef(os.path.join(macros, "lef", name + ".lef"),
                         os.path.join(target, "sram", name + ".lef"),
                         os.path.join(macros, "gds", name + ".gds"), name)
        limits = write_lib(os.path.join(macros, "lib", name + "_TT_1p8V_25C.lib"),
                           os.path.join(target, "sram", name + "_TT_1p8V_25C.lib"))
        print("%s: %d band shapes, %d slew limits removed" % (name, band, limits))

    # METAL FILL
    # Fill stays off met4, whose reserved tracks belong to the chip, and off met5, the chip's layer.
    fill_path = os.path.join(target, "fill.json")
    fill = json.load(open(fill_path))
    fill["layers"] = {name: rule for name, rule in fill["layers"].items() if name in ("met1", "met2", "met3")}
    json.dump(fill, open(fill_path, "w"), indent=1)

    # FILL IN THE GDS
    # The DEF reader writes fill as met1.FILL and so on, which the platform's layer map lacks,
    # so the stream-out numbered it by LEF layer (5/28, 7/28, 9/28). The kit's fill layers are
    # 36/28, 41/28 and 34/28.
    lyt_path = os.path.join(target, "sky130hd.lyt")
    lyt = open(lyt_path).read()
    fill_map = "'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';"
    marker = "<layer-map>layer_map('"
    if lyt.count(marker) != 1:
        raise SystemExit("%s: expected one layer map with entries" % lyt_path)
    open(lyt_path, "w").write(lyt.replace(marker, marker[:-1] + fill_map + "'"))

    # YIELD RULES
    shutil.copy(os.path.join(here, "yield_rules.tcl"), os.path.join(target, "yield_rules.tcl"))
    with open(os.path.join(target, "fastroute.tcl"), "w") as out:
        out.write("set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2\n")
        out.write("set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)\n")
        out.write("source $::env(YIELD_RULES_TCL)\n")
        out.write("yield_clock_layers\n")
    with open(os.path.join(target, "config.mk"), "a") as out:
        out.write("\n# YIELD RULES\n")
        out.write("export YIELD_RULES_TCL = $(PLATFORM_DIR)/yield_rules.tcl\n")
        out.write("export MIN_CLK_ROUTING_LAYER = met3\n")
        out.write("export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1\n")
        out.write("export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0\n")
        out.write("export RESERVED_TRACK_LAYER = met4\n")
        out.write("export RESERVED_TRACK_PERIOD = 4\n")
        out.write("export RESERVED_TRACK_PIN_CLEARANCE = %g\n" % reserved_tracks.CLEARANCE_UM)
        out.write("\n# SRAM VIEWS\n")
        out.write("export SRAM_LEFS = %s\n" % " ".join("$(PLATFORM_DIR)/sram/%s.lef" % n for n in SRAMS))
        out.write("export SRAM_LIBS = %s\n" % " ".join("$(PLATFORM_DIR)/sram/%s_TT_1p8V_25C.lib" % n for n in SRAMS))
        out.write("export SRAM_GDS = %s\n" % " ".join(os.path.join(macros, "gds", n + ".gds") for n in SRAMS))


if __name__ == "__main__":
    main()
