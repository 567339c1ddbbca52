#!/usr/bin/env python3
"""Cut-stack ASAP7 platform"""

import argparse
import os
import re
import shutil
import sys

CUT_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
GDS_LAYERS = {"75", "80", "85", "90", "95"}


def log(message):
    print(f"make_platform: {message}", flush=True)


def fail(message):
    print(f"make_platform: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def cut_tech_lef(text):
    lines = text.splitlines(keepends=True)
    kept = []
    dropped = []
    index = 0
    start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)(\s+\S+)*\s*$")
    while index < len(lines):
        match = start.match(lines[index])
        if not match or lines[index].rstrip().endswith(";"):
            kept.append(lines[index])
            index += 1
            continue
        kind, name = match.group(1), match.group(2)
        end = index + 1
        while end < len(lines) and not re.match(rf"^END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"no END for {kind} {name}")
        block = lines[index:end + 1]
        if kind == "LAYER":
            remove = name in CUT_LAYERS
        else:
            used = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(block), re.M))
            remove = bool(used & CUT_LAYERS)
        if remove:
            dropped.append(f"{kind} {name}")
        else:
            kept.extend(block)
        index = end + 1
    result = "".join(kept)

    # Prove nothing above M7 is left
    for layer in CUT_LAYERS:
        if re.search(rf"\b{layer}\b", result):
            fail(f"{layer} is still named in the technology LEF")
    return result, dropped


def space_v1(text):
    block = re.search(r"(?ms)^LAYER V1\n.*?^END V1\n", text)
    if not block:
        fail("no LAYER V1 in the technology LEF")
    spaced, count = re.subn(r"(?m)^\s*SPACING 0\.018 ;.*$", " SPACING 0.030 ;", block.group(0))
    if count != 1:
        fail(f"LAYER V1 has {count} SPACING 0.018 lines, expected one")
    return text[:block.start()] + spaced + text[block.end():]


def cut_lines(text, pattern):
    kept = [line for line in text.splitlines(keepends=True) if not re.search(pattern, line)]
    return "".join(kept), len(text.splitlines()) - len(kept)


def cut_lyt(text):
    def cut_map(match):
        entries = [e for e in match.group(1).split(";")
                   if not re.match(r"'(M8|M9|V7|V8|V9)[ .:]", e.strip())]
        return "<layer-map>layer_map(" + ";".join(entries) + ")</layer-map>"

    text = re.sub(r"<layer-map>layer_map\((.+?)\)</layer-map>", cut_map, text)
    text, _ = cut_lines(text, r"<connection>M7,V7,M8|<connection>M8,|<connection>M9,")
    text, _ = cut_lines(text, r"<symbols>(V7|M8|V8|M9|V9)=")
    return text


def cut_lyp(text):
    blocks = re.split(r"(?=^ <properties>)", text, flags=re.M)
    kept = []
    for block in blocks:
        name = re.search(r"<name>(\d+)\s*/", block)
        if block.startswith(" <properties>") and name and name.group(1) in GDS_LAYERS:
            continue
        kept.append(block)
    return "".join(kept)


def strip_macro_power(text):
    lines = text.splitlines(keepends=True)
    kept = []
    depth = 0
    skipping = False
    groups = 0
    for line in lines:
        if not skipping and re.match(r"^\s*internal_power\s*\(\s*\)\s*\{", line):
            skipping = True
            depth = 0
            groups += 1
        if skipping:
            depth += line.count("{") - line.count("}")
            if depth <= 0:
                skipping = False
            continue
        kept.append(line)
    result = "".join(kept)
    result, count = re.subn(r"(?m)^(\s*)cell_leakage_power\s*:\s*[-0-9.eE+]+\s*;", r"\1cell_leakage_power : 0;", result)
    if groups == 0 or count != 1:
        fail(f"unexpected Liberty: {groups} internal_power groups, {count} cell_leakage_power")
    if "internal_power" in result or re.search(r"\bleakage_power\s*\(", result):
        fail("power groups left in the macro Liberty")
    return result, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True, help="folder for asap7/ and the macro views")
    args = parser.parse_args()

    kit = os.path.abspath(args.kit)
    out = os.path.abspath(args.out)
    platform = os.path.join(out, "asap7")
    if not os.path.isfile(os.path.join(kit, "config.mk")):
        fail(f"no ASAP7 platform at {kit}")

    # Copy the kit's platform
    log(f"copying {kit} to {platform}")
    if os.path.exists(platform):
        shutil.rmtree(platform)
    shutil.copytree(kit, platform, symlinks=False)

    # Cut the technology LEF
    tech = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    text, dropped = cut_tech_lef(read(tech))
    log(f"technology LEF: removed {len(dropped)} blocks: {', '.join(dropped)}")

    # Give the router the corner spacing of V1
    # The kit's deck wants 30 nm corner to corner between V1 cuts whose M2 has no 5 nm end-cap
    # (V1.S.3), and the LEF states only 18 nm. A cut's M2 never extends past its top and bottom
    # edges, so two cuts on neighbouring M2 tracks always meet the 30 nm rule. Cut spacing in LEF
    # is measured corner to corner, which is the rule itself.
    text = space_v1(text)
    write(tech, text)
    log("technology LEF: V1 spacing 0.030 um")

    # Check the cell and macro LEFs
    for name in sorted(os.listdir(os.path.join(platform, "lef"))):
        path = os.path.join(platform, "lef", name)
        if path != tech and re.search(r"LAYER\s+(M8|M9|V7|V8|V9|Pad)\s*;", read(path)):
            fail(f"{name} has shapes above M7")

    # Cut tracks and RC
    tracks = os.path.join(platform, "openRoad", "make_tracks.tcl")
    text, count = cut_lines(read(tracks), r"^make_tracks\s+(M8|M9|Pad)\b")
    write(tracks, text)
    log(f"make_tracks.tcl: removed {count} lines")

    rc = os.path.join(platform, "setRC.tcl")
    text, count = cut_lines(read(rc), r"-(layer|via)\s+(M8|M9|V7|V8)\b")
    write(rc, text)
    log(f"setRC.tcl: removed {count} lines")

    # Check the PDN defaults
    for name in sorted(os.listdir(os.path.join(platform, "openRoad", "pdn"))):
        if re.search(r"\b(M8|M9)\b", read(os.path.join(platform, "openRoad", "pdn", name))):
            fail(f"PDN default {name} uses a layer above M7")

    # Cut the KLayout technology and layer colours
    lyt = os.path.join(platform, "KLayout", "asap7.lyt")
    write(lyt, cut_lyt(read(lyt)))
    lyp = os.path.join(platform, "KLayout", "asap7.lyp")
    write(lyp, cut_lyp(read(lyp)))
    for path in (lyt, lyp):
        if re.search(r"\b(M8|M9|V7|V8|V9)\b|'?\b(75|80|85|90|95)/", read(path)):
            fail(f"{os.path.basename(path)} still maps a layer above M7")
    log("KLayout .lyt and .lyp: layers above M7 removed")

    # Drop the unused LibreLane set-up, which names M8 and M9
    shutil.rmtree(os.path.join(platform, "openlane"), ignore_errors=True)

    # Write the SRAM Liberty without internal power or leakage
    macros = os.path.join(out, "macros")
    os.makedirs(macros, exist_ok=True)
    source = os.path.join(kit, "lib", "NLDM", "fakeregfile_128x64.lib")
    text, groups = strip_macro_power(read(source))
    write(os.path.join(macros, "fakeregfile_128x64.lib"), text)
    log(f"fakeregfile_128x64.lib: removed {groups} internal_power groups, leakage set to 0")

    log("done")


if __name__ == "__main__":
    main()
