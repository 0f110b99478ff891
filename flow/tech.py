#!/usr/bin/env python3
# Technology set-up

import argparse
import glob
import gzip
import os
import re
import sys

CORNERS = {"SS": "WC", "TT": "TC", "FF": "BC"}
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# Flops without a scan twin, falling-edge scan flops and latches. SDFH is the
# only scan flop, and it pairs with DFFHQN. DFFASRHQNx1 stays usable because
# the reset synchronizers need its asynchronous clear and are kept off chains.
EXTRA_DONT_USE = ["DFFHQx4_*", "DFFLQ*", "SDFL*", "DHL*", "DLL*"]

# Scan flops come in by the swap after the floorplan, never from synthesis.
SYNTH_ONLY_DONT_USE = ["SDF*"]

# Signal and supply layers of each level
LEVEL_LAYERS = {
    "rob_slice": {"min": "M2", "max": "M6", "supply": "M6"},
    "rob_top": {"min": "M2", "max": "M7", "supply": "M9"},
}


def make_value(text, name):
    """Return the words of every assignment to NAME in a makefile."""
    words = []
    lines = text.replace("\\\n", " ").splitlines()
    for line in lines:
        match = re.match(r"\s*(?:export\s+)?" + name + r"\s*(\+?\??=)\s*(.*)", line)
        if not match:
            continue
        if match.group(1) in ("=", "?="):
            words = []
        words += match.group(2).split()
    return words


def require(paths, what):
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        sys.exit(f"tech: {what} missing from the kit: {' '.join(missing)}")
    return paths


def stdcell_libs(config, lib_dir, corner, vts):
    template = make_value(config, CORNERS[corner] + "_NLDM_LIB_FILES_T")
    if not template:
        sys.exit(f"tech: the platform gives no Liberty template for {corner}")
    files = []
    for vt in vts:
        for word in template:
            word = word.replace("$(LIB_DIR)", lib_dir)
            files.append(word.replace("PLACEHOLDER", VT_TAGS[vt]))
    return require(files, f"{corner} Liberty")


def sram_masters(rtl_dir):
    names = set()
    for path in glob.glob(os.path.join(rtl_dir, "rob_sram_*.sv")):
        with open(path) as handle:
            names.update(re.findall(r"^\s*(fakeram\w+)\s+u_\w+", handle.read(), re.M))
    if not names:
        sys.exit(f"tech: no SRAM macro found in {rtl_dir}/rob_sram_*.sv")
    return sorted(names)


def strip_power(text):
    """Drop internal and leakage power groups and the cell leakage figure."""
    out = []
    depth = 0
    skipping = 0
    for line in text.splitlines(keepends=True):
        if not skipping and re.match(r"\s*(internal_power|leakage_power)\s*\(", line):
            skipping = depth + 1
        opened = line.count("{")
        closed = line.count("}")
        if skipping:
            depth += opened - closed
            if depth < skipping:
                skipping = 0
            continue
        depth += opened - closed
        if re.match(r"\s*cell_leakage_power\s*:", line):
            continue
        out.append(line)
    return "".join(out)


def tcl_list(words):
    return "{" + " ".join(words) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--vt", default="LVT RVT SLVT")
    parser.add_argument("--out", default="build/tech")
    args = parser.parse_args()

    platform = args.platform
    lib_dir = os.path.join(platform, "lib", "NLDM")
    vts = args.vt.split()
    for vt in vts:
        if vt not in VT_TAGS:
            sys.exit(f"tech: unknown threshold {vt}")
    with open(os.path.join(platform, "config.mk")) as handle:
        config = handle.read()
    os.makedirs(os.path.join(args.out, "lib"), exist_ok=True)
    print(f"tech: kit {platform}, thresholds {' '.join(vts)}")

    # Collect Liberty by corner
    libs = {corner: stdcell_libs(config, lib_dir, corner, vts) for corner in CORNERS}

    # Collect LEF and GDS of the chosen thresholds
    tech_lef = require([os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")], "technology LEF")
    cell_lef = require([os.path.join(platform, "lef", f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef") for vt in vts], "cell LEF")
    cell_gds = require([os.path.join(platform, "gds", f"asap7sc7p5t_28_{VT_TAGS[vt]}_220121a.gds") for vt in vts], "cell GDS")

    # Find the SRAM masters that the wrappers instantiate
    masters = sram_masters(args.rtl)
    sram_lef = require([os.path.join(platform, "lef", f"{name}.lef") for name in masters], "SRAM LEF")
    sram_lib = require([os.path.join(lib_dir, f"{name}.lib") for name in masters], "SRAM Liberty")
    print(f"tech: SRAM masters {' '.join(masters)}")

    # Copy the SRAM views without their power groups for the drop analysis
    quiet_lib = []
    for name, source in zip(masters, sram_lib):
        with open(source) as handle:
            text = handle.read()
        target = os.path.join(os.path.abspath(args.out), "lib", f"{name}.lib")
        with open(target, "w") as handle:
            handle.write(f"/* Generated by flow/tech.py from {source}, without power groups */\n")
            handle.write(strip_power(text))
        quiet_lib.append(target)

    # Build the don't-use lists
    platform_dont_use = [word for word in make_value(config, "DONT_USE_CELLS") if word not in ("SDF*", "ICG*")]
    dont_use = platform_dont_use + EXTRA_DONT_USE
    synth_dont_use = dont_use + SYNTH_ONLY_DONT_USE
    tie_high = f"TIEHIx1_ASAP7_75t_{VT_TAGS[vts[0]]}"
    tie_low = f"TIELOx1_ASAP7_75t_{VT_TAGS[vts[0]]}"

    # Write the make include
    with open(os.path.join(args.out, "tech.mk"), "w") as handle:
        handle.write("# Generated by flow/tech.py from the installed kit\n")
        handle.write(f"PLATFORM_DIR = {platform}\n")
        handle.write(f"VT_LIST = {' '.join(vts)}\n")
        handle.write(f"TECH_LEF = {' '.join(tech_lef)}\n")
        handle.write(f"CELL_LEF = {' '.join(cell_lef)}\n")
        handle.write(f"CELL_GDS = {' '.join(cell_gds)}\n")
        for corner, files in libs.items():
            handle.write(f"LIB_{corner} = {' '.join(files)}\n")
        handle.write(f"SRAM_MASTERS = {' '.join(masters)}\n")
        handle.write(f"SRAM_LEF = {' '.join(sram_lef)}\n")
        handle.write(f"SRAM_LIB = {' '.join(sram_lib)}\n")
        handle.write(f"SRAM_LIB_NO_POWER = {' '.join(quiet_lib)}\n")
        handle.write(f"DONT_USE = {' '.join(dont_use)}\n")
        handle.write(f"SYNTH_DONT_USE = {' '.join(synth_dont_use)}\n")
        handle.write(f"TIE_HIGH = {tie_high} H\n")
        handle.write(f"TIE_LOW = {tie_low} L\n")
        for level, layers in LEVEL_LAYERS.items():
            handle.write(f"{level}_MIN_ROUTING_LAYER = {layers['min']}\n")
            handle.write(f"{level}_MAX_ROUTING_LAYER = {layers['max']}\n")
            handle.write(f"{level}_SUPPLY_LAYER = {layers['supply']}\n")

    # Write the same for Tcl scripts
    with open(os.path.join(args.out, "tech.tcl"), "w") as handle:
        handle.write("# Generated by flow/tech.py from the installed kit\n")
        handle.write(f"set platform_dir {platform}\n")
        handle.write(f"set vt_list {tcl_list(vts)}\n")
        handle.write(f"set tech_lef {tcl_list(tech_lef)}\n")
        handle.write(f"set cell_lef {tcl_list(cell_lef)}\n")
        handle.write(f"set cell_gds {tcl_list(cell_gds)}\n")
        for corner, files in libs.items():
            handle.write(f"set lib_files({corner}) {tcl_list(files)}\n")
        handle.write(f"set sram_masters {tcl_list(masters)}\n")
        handle.write(f"set sram_lef {tcl_list(sram_lef)}\n")
        handle.write(f"set sram_lib {tcl_list(sram_lib)}\n")
        handle.write(f"set sram_lib_no_power {tcl_list(quiet_lib)}\n")
        handle.write(f"set dont_use {tcl_list(dont_use)}\n")
        handle.write(f"set synth_dont_use {tcl_list(synth_dont_use)}\n")
        handle.write(f"set tie_high {{{tie_high} H}}\n")
        handle.write(f"set tie_low {{{tie_low} L}}\n")
        for level, layers in LEVEL_LAYERS.items():
            handle.write(f"set routing_layers({level}) {{{layers['min']} {layers['max']}}}\n")
            handle.write(f"set supply_layer({level}) {layers['supply']}\n")

    print(f"tech: wrote {args.out}/tech.mk, tech.tcl and {len(quiet_lib)} SRAM views without power")


if __name__ == "__main__":
    main()
