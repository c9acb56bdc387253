#!/usr/bin/env python3
"""Build the seven-metal ASAP7 views from the installed kit.

Everything above M7 is taken out: the cut V7, the metals M8 and M9, the cuts
V8 and V9, the Pad layer that only V9 reaches, and every via, via rule, RC
entry, track and layer-map entry that names one of them. All other text is
copied unchanged, so the kit's DRC and LVS decks still apply.

usage: build.py KIT_DIR OUT_DIR
"""

import re
import sys
from pathlib import Path

REMOVED = {"V7", "M8", "V8", "M9", "V9", "Pad"}
TOP_METAL = 7
GDS_LAYERS = {75, 80, 85, 90, 95}


def strip_lef(text):
    out = []
    lines = text.splitlines(keepends=True)
    i = 0
    while i < len(lines):
        line = lines[i]
        words = line.split()
        if words[:1] in (["LAYER"], ["VIA"], ["VIARULE"]) and len(words) >= 2 and not line.startswith(" "):
            end = i + 1
            while not re.match(rf"^END\s+{re.escape(words[1])}\s*$", lines[end]):
                end += 1
            block = lines[i:end + 1]
            named = {m.group(1) for m in re.finditer(r"^\s*LAYER\s+(\S+)\s*;", "".join(block), re.M)}
            if words[0] == "LAYER":
                named.add(words[1])
            if named & REMOVED:
                i = end + 1
                while i < len(lines) and not lines[i].strip():
                    i += 1
                continue
            out.extend(block)
            i = end + 1
            continue
        out.append(line)
        i += 1
    return "".join(out)


def strip_set_rc(text):
    kept = []
    for line in text.splitlines(keepends=True):
        match = re.search(r"-(?:layer|via)\s+(\S+)", line)
        if match and match.group(1) in REMOVED:
            continue
        kept.append(line)
    return "".join(kept)


def strip_tracks(text):
    kept = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["make_tracks"] and len(words) > 1 and words[1] in REMOVED:
            continue
        kept.append(line)
    return "".join(kept)


def strip_rcx(text):
    """OpenRCX rules number the routing layers from 1; keep layers 1 to 7 only."""
    sections = re.split(r"\n(?=Metal \d+ )", text)
    head = sections[0]
    head = re.sub(r"^LayerCount\s+\d+", f"LayerCount {TOP_METAL}", head, flags=re.M)
    out = [head]
    for section in sections[1:]:
        title = section.split("\n", 1)[0].split()
        metal = int(title[1])
        if metal > TOP_METAL:
            if section.rstrip().endswith("END DensityModel 0"):
                out.append("END DensityModel 0\n")
            continue
        numbers = [int(word) for word in title[3:] if word.isdigit()]
        kind = title[2]
        if kind == "OVER" and len(title) > 4 and title[4] == "UNDER":
            numbers = [int(title[5])]
        elif kind in ("UNDER", "DIAGUNDER", "OVERUNDER") and len(title) == 3 and metal == TOP_METAL:
            if kind == "OVERUNDER":
                continue
            section = f"Metal {metal} {kind}\nWIDTH Table 0 entries: \n"
        if kind in ("UNDER", "DIAGUNDER") and numbers and numbers[0] > TOP_METAL:
            continue
        if kind == "OVER" and len(title) > 4 and numbers[0] > TOP_METAL:
            continue
        out.append(section)
    text = "\n".join(out)
    if not text.rstrip().endswith("END DensityModel 0"):
        text = text.rstrip("\n") + "\nEND DensityModel 0\n"
    return text


def strip_lyt(text, tech_lef, lyp):
    def layer_map(match):
        entries = re.findall(r"'([^']*)'", match.group(1))
        kept = [e for e in entries if e.split(":")[0].strip().split(".")[0] not in REMOVED]
        return "<layer-map>layer_map(" + ";".join(f"'{e}'" for e in kept) + ")</layer-map>"

    text = re.sub(r"<layer-map>layer_map\(([^)]+)\)</layer-map>", layer_map, text)
    text = "".join(
        line for line in text.splitlines(keepends=True)
        if not re.search(r"<connection>.*\b(?:V7|M8|V8|M9|V9|Pad)\b", line)
        and not re.search(r"<symbols>(?:V7|M8|V8|M9|V9)=", line)
    )
    # LEF and layer-properties paths are absolute, so a DEF streamed from any
    # folder still finds its vias
    text = re.sub(r"<lef-files>[^<]*</lef-files>", f"<lef-files>{tech_lef}</lef-files>", text)
    text = re.sub(r"<base-path>[^<]*</base-path>", f"<base-path>{lyp.parent}</base-path>", text)
    text = re.sub(r"<layer-properties_file>[^<]*</layer-properties_file>",
                  f"<layer-properties_file>{lyp}</layer-properties_file>", text)
    return text


def strip_lyp(text):
    def keep(match):
        source = re.search(r"<source>(\d+)/", match.group(0))
        if source and int(source.group(1)) in GDS_LAYERS:
            return ""
        return match.group(0)

    return re.sub(r" <properties>\n(?:  [^\n]*\n)*? </properties>\n", keep, text)


def main():
    kit = Path(sys.argv[1]).absolute()
    out = Path(sys.argv[2]).absolute()
    out.mkdir(parents=True, exist_ok=True)

    tech_lef = out / "tech.lef"
    tech_lef.write_text(strip_lef((kit / "lef/asap7_tech_1x_201209.lef").read_text()))
    (out / "setRC.tcl").write_text(strip_set_rc((kit / "setRC.tcl").read_text()))
    (out / "make_tracks.tcl").write_text(strip_tracks((kit / "openRoad/make_tracks.tcl").read_text()))
    (out / "rcx_patterns.rules").write_text(strip_rcx((kit / "rcx_patterns.rules").read_text()))
    lyp = out / "asap7.lyp"
    lyp.write_text(strip_lyp((kit / "KLayout/asap7.lyp").read_text()))
    (out / "asap7.lyt").write_text(strip_lyt((kit / "KLayout/asap7.lyt").read_text(), tech_lef, lyp))
    print(f"seven-metal platform written to {out}")


if __name__ == "__main__":
    main()
