#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : manifest of the hand-off views
# ============================================================================

import argparse
import datetime
import hashlib
import re
import subprocess
import sys
import textwrap
from pathlib import Path

KIT_CORNER = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Files read by the hand-off besides the databases
READ_FILES = ["flow/asap7.mk", "flow/scripts/load.tcl", "flow/scripts/write_views.tcl",
              "flow/scripts/handoff_sdc.tcl", "flow/scripts/handoff_resolve.tcl", "flow/scripts/handoff_ports.tcl",
              "flow/scripts/handoff_ports.py", "flow/check/load_timing.tcl", "tools/handoff.mk"]


def fail(message):
    sys.exit(f"handoff_manifest: {message}")


def digest(path):
    if not path.is_file():
        fail(f"missing {path}")
    sha = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def paragraph(text):
    return textwrap.wrap(text, 76) + [""]


def table(header, rows):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def log_lines(path, pattern):
    if not path.is_file():
        fail(f"missing log {path}")
    found = [line for line in path.read_text().splitlines() if re.match(pattern, line)]
    if not found:
        fail(f"{path}: no line matches '{pattern}'")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--source", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    # Each folder is named in the tables by its path below the source, less
    # the final pnr
    sources = {level: args.source / level / "pnr" for level in args.levels}
    names = {}
    for level, source in sources.items():
        try:
            names[level] = str(source.relative_to(args.source).parent)
        except ValueError:
            names[level] = str(source.parent)

    describe = git("describe", "--always", "--dirty")
    revision = git("rev-parse", "HEAD")
    changed = [line[3:] for line in git("status", "--porcelain", "--", *READ_FILES, "constraints",
                                        "signoff", "flow").splitlines() if line]
    tool = (args.handoff / args.levels[0] / "handoff.sig").read_text().splitlines()[0]

    # ------------------------------------------------------------------------
    # Files, their sources and stage signatures
    # ------------------------------------------------------------------------

    files = []
    sigs = {}
    for level in args.levels:
        source = sources[level]
        out = args.handoff / level
        for name in ("final.sig", "final.gds.sig", "views.sig", "rcx/rcx.sig", "rcx/views.sig"):
            if (source / name).is_file():
                sigs[f"{names[level]}/{name}"] = digest(source / name)
        lane = level == "dcmp_lane"
        lane_views = "" if lane else ", lane Liberty"
        files.append((out / f"{level}.gds", "final.gds", "final.gds.sig"))
        files.append((out / f"{level}.lef", f"{level}.lef" if lane else "final.odb",
                      "views.sig" if lane else "final.sig"))
        files.append((out / f"{level}.v", "final.v", "final.sig"))
        for corner in args.corners:
            files.append((out / f"{level}_{corner}.lib",
                          f"rcx/{level}_{corner}.lib" if lane else f"final.odb, rcx/final_{corner}.spef{lane_views}",
                          "rcx/views.sig" if lane else "rcx/rcx.sig"))
        for corner in args.corners:
            files.append((out / f"{level}_{corner}.spef", f"rcx/final_{corner}.spef", "rcx/rcx.sig"))
        for mode in args.modes:
            for corner in args.corners:
                files.append((out / f"{level}_{mode}_{corner}.sdc",
                              f"final.v, rcx/final_{corner}.spef{lane_views}", "rcx/rcx.sig"))

    rows = []
    for path, made_from, sig in files:
        name = names[path.parent.name]
        if f"{name}/{sig}" not in sigs:
            fail(f"no stage signature {sig} for {path}")
        rows.append((str(path.relative_to(args.handoff)), f"{name}/pnr/{made_from}", sig,
                     digest(path)[:16]))

    # ------------------------------------------------------------------------
    # Checks of the constraints and of the banks
    # ------------------------------------------------------------------------

    checks = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                log = args.handoff / "logs" / level / f"ports_{mode}_{corner}.log"
                verdict = log_lines(log, r"^(PASS|FAIL) ")[-1]
                if not verdict.startswith("PASS"):
                    fail(f"{log}: {verdict}")
                largest = {}
                for line in log_lines(log, r"^note (setup|hold): largest port difference"):
                    side, value = re.match(r"^note (\w+): largest port difference without the credit ([-+0-9.]+) ps",
                                           line).groups()
                    largest[side] = value
                worst = {}
                for line in log_lines(log, r"^note worst (setup|hold) "):
                    side, value, signed = re.match(r"^note worst (\w+) ([-0-9.]+) ps handed off, ([-0-9.]+) ps",
                                                   line).groups()
                    worst[side] = f"{value} ({signed})"
                checks.append((level, mode, f"{corner} ({KIT_CORNER[corner]})", largest["setup"], largest["hold"],
                               worst["setup"], worst["hold"]))

    reach = {}
    internal = []
    for level in args.levels:
        path = args.handoff / "logs" / level / "banks.txt"
        if not path.is_file():
            fail(f"missing {path}")
        counts = {}
        for line in path.read_text().splitlines():
            fields = line.split(maxsplit=2)
            counts[fields[0]] = int(fields[1])
        if set(counts) != {"ports", "bank", "lane", "none"}:
            fail(f"{path}: unparsed")
        reach[level] = counts
        for corner in args.corners:
            log = args.handoff / "logs" / level / f"sdc_func_{corner}.log"
            for line in log_lines(log, r"^note internal "):
                found = re.match(r"^note internal (\S+): worst register path slack ([-0-9.]+) ps, banks on it: (\S+)",
                                 line)
                if not found:
                    fail(f"{log}: unparsed '{line}'")
                clock, slack, banks = found.groups()
                internal.append((level, corner, clock, slack, banks))

    # ------------------------------------------------------------------------
    # Manifest
    # ------------------------------------------------------------------------

    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    text = ["=" * 26, "Kereru-DCMP hand-off views", "=" * 26, ""]
    text += paragraph("The views of the decoder lane (dcmp_lane) and of the aggregator top "
                      "(dcmp_top, with its four lanes) were written from the signed-off databases "
                      f"in {args.source.resolve()} on {now}. The layout tool printed its version "
                      f"as '{tool}'.")

    text += ["1 Checkout", "==========", ""]
    text += paragraph(f"The checkout was at {describe} (commit {revision}). A stage signature "
                      "file records the content of every script, setting and input that made "
                      "its database, so the signature, not the commit, ties each file below to "
                      "its run.")
    if changed:
        read = set(READ_FILES) | {f"flow/{level}/config.mk" for level in args.levels} \
            | {f"constraints/{level}.sdc" for level in args.levels} \
            | {f"signoff/{level}.toml" for level in args.levels}
        text += paragraph("The checkout held uncommitted changes to the following files. The "
                          "hand-off sessions read those marked as read, and the databases may "
                          "have been built with any of them.")
        text += [f"* {name}" + (" (read)" if name in read else "") for name in changed] + [""]

    text += ["2 Files", "=======", ""]
    text += paragraph("Every file of the hand-off is listed in the following table with the "
                      "files of the run that it was made from, that run's stage signature and "
                      "the first 16 digits of its own SHA-256. The lane Liberty that the top's "
                      "sessions read is the lane's, under its rcx/views.sig.")
    text += table(("File", "Made from", "Signature", "SHA-256"), rows) + [""]
    text += paragraph("The stage signatures are listed in the following table with their SHA-256.")
    text += table(("Signature", "SHA-256"), sorted(sigs.items())) + [""]

    text += ["3 Corners", "=========", ""]
    text += paragraph("Corner names follow the flow: slow is the kit's SS, typical its TT and "
                      "fast its FF. Each level's SPEF files come from OpenROAD's extraction of the "
                      "final DEF with the kit's rules and the platform's layer and via resistances, "
                      "the extraction that sign-off times on. The kit has one set of rules, so the "
                      "three files hold the same parasitics under each corner's name. "
                      "The GDS holds the banks (fakeram7_256x256) and the lanes' register files "
                      "(fakeregfile_128x64) as empty cells, since the kit has no layout for them.")

    text += ["4 Timing models", "===============", ""]
    text += paragraph("The lane's Liberty views are those that the top was signed off with, "
                      "written on the extraction above. The top's layout was built with views of "
                      "the same lane written on the layout tool's own extraction. The top's model "
                      "was written in the same way, one corner to a session, from the final "
                      "database and the extraction above, with the lanes read through their "
                      "Liberty views. Both were written from the functional "
                      "constraints with scan_en free and without set_driving_cell, so one model "
                      "serves both modes. Their delay arcs carry no derate, while their setup arcs "
                      "include the constraints' derates (the comparison with flat timing in the "
                      "record 'Hand-off views of both levels' showed both). A reader must "
                      "therefore apply the SDC's set_timing_derate to the instance, as the top "
                      "does to its lanes.")

    text += ["5 Constraints", "=============", ""]
    text += paragraph("Each SDC holds one mode at one corner and reads no file, variable or "
                      "sign-off procedure. The signed-off constraints count port delays from the "
                      "clock pin of the register nearest the clock's mean arrival, the pin that "
                      "sign-off's run recorded. Here that pin's propagated arrival at the named "
                      "corner, in OpenSTA, is added to each delay, so the files assume "
                      "propagated clocks and on-chip variation analysis.")
    text += paragraph("Each file was read in an OpenSTA session that loaded only the handed-off "
                      "netlist, SPEF and SDC with the kit's and the macros' views, and every "
                      "port's setup and hold slack was compared, with the common-path credit "
                      "off, with a reading of sign-off's own netlist and extraction under the "
                      "constraints as sign-off read them (that reading matches the worst slacks "
                      "and the output ports' slacks in sign-off's timing facts). The sessions "
                      "read the kit's sequential views with the condition on the clock gates' "
                      "clock arc removed, as sign-off's timer does, because OpenSTA otherwise "
                      "passes no edge through a clock gate whose SE is held at 1 and leaves every "
                      "gated register unclocked in shift. The following table gives the largest "
                      "port difference (in ps, hand-off less sign-off) and the worst slacks of "
                      "all endpoints on the handed-off files, with sign-off's in parentheses.")
    text += table(("Level", "Mode", "Corner", "Setup difference", "Hold difference",
                   "Worst setup", "Worst hold"), checks) + [""]

    text += ["6 Estimates", "===========", ""]
    text += paragraph("The banks and the register files have a typical timing view only, "
                      "derated by 10% at every corner, so every figure whose path passes one of "
                      "them is an estimate. The register stages of the ports were traced on "
                      "every path with scan_en free, with the results in the following table. A "
                      "top port that reaches a lane continues on the lane's own ports, which "
                      "are in the lane's row.")
    text += table(("Level", "Ports", "Reach a bank", "Reach a lane", "Neither"),
                  [(level, counts["ports"], counts["bank"], counts["lane"], counts["none"])
                   for level, counts in reach.items()]) + [""]
    text += paragraph("Each model's minimum period of a clock is set by the worst register path "
                      "inside the level. The following table gives that path's slack in the "
                      "functional mode and the banks on it.")
    text += table(("Level", "Corner", "Clock", "Slack, ps", "Banks on the path"), internal) + [""]
    estimates = [f"the {corner} view of {level} for {clock}"
                 for level, corner, clock, slack, banks in internal if banks != "none"]
    port_banks = sum(counts["bank"] for counts in reach.values())
    summary = (f"{port_banks} port arcs reach a bank" if port_banks else "No port arc of either "
               "model reaches a bank")
    summary += (", and the minimum period rests on one in " + " and ".join(estimates)
                if estimates else ", and no minimum period rests on one")
    text += paragraph(summary + ". The pulse-width limits of the clock pins were not traced to "
                      "the sink that sets them. GDS, LEF, netlists, SPEF and SDC rest on no "
                      "timing model of the banks.")

    (args.handoff / "manifest.rst").write_text("\n".join(text))
    print(f"handoff_manifest: {args.handoff / 'manifest.rst'}, {len(rows)} files")


if __name__ == "__main__":
    main()
