#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from flat_timing import modes_of  # noqa: E402

SCRIPT = Path(__file__).parent / "clamp_paths.tcl"
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
KINDS = ("iso", "reset", "other")
GROUPS = ("enable", "flop", "port", "other")
INFINITE = 1e29


def parse(log):
    """Enable count, sources, held values and the slack of each timed path the script printed."""
    session = {"enables": 0, "sources": [], "values": {}, "pin_slacks": {}, "slacks": {}, "done": False,
               "errors": []}
    for line in log.splitlines():
        fields = line.split()
        if not fields:
            continue
        tag = fields[0]
        if tag == "ENABLES":
            session["enables"] = int(fields[1])
        elif tag == "SOURCE":
            session["sources"].append((fields[1], fields[2]))
        elif tag == "VALUE":
            session["values"][fields[2]] = (fields[1], fields[3])
            if len(fields) > 4:
                session["pin_slacks"][fields[2]] = float(fields[4])
        elif tag == "ENABLE":
            session["slacks"].setdefault(("enable", fields[1]), {})[fields[2]] = float(fields[3])
        elif tag == "ENDPOINT":
            session["slacks"].setdefault((fields[1], fields[2]), {})[fields[3]] = float(fields[4])
        elif tag == "DONE":
            session["done"] = True
        elif tag.startswith("Error") or tag.startswith("[ERROR"):
            session["errors"].append(line)
    return session


def review(mode, check, session, live):
    """Rows of the summary, and the faults and notes of one session."""
    faults = []
    notes = []
    values = session["values"]
    enables = [name for name, (group, _) in values.items() if group == "enable"]
    held = [name for name in enables if values[name][1] in ("0", "1")]
    kinds = sorted({kind for kind, _ in session["sources"] if kind != "port"}, key=KINDS.index)
    rows = []

    if held and len(held) != len(enables):
        faults.append(f"{len(held)} of {len(enables)} clamp enables held, the rest live")
    if mode in live and held:
        faults.append(f"{len(held)} clamp enables held by case analysis in {mode}")

    for group in GROUPS:
        reached = [name for name, (kind, _) in values.items() if kind == group]
        if not reached:
            continue
        constant = [name for name in reached if values[name][1] in ("0", "1")]
        for kind in kinds:
            slacks = session["slacks"].get((group, kind), {})
            worst = min(slacks.values()) if slacks else None
            rows.append((mode, check, group, kind, len(slacks), len(reached), len(constant), worst))
            if enables and not held and len(slacks) < len(reached):
                faults.append(f"{group}: {len(reached) - len(slacks)} of {len(reached)} live pins "
                              f"have no timed path from the {kind} register")
            if worst is not None and worst < 0:
                notes.append(f"VIOLATED {mode} {check} {group} from {kind}: {worst:.1f} ps")

    timed = sum(len(slacks) for slacks in session["slacks"].values())
    if mode in live and not timed:
        faults.append(f"no timed path through the clamp enables in {mode}")
    if held and len(held) == len(enables):
        beyond = [name for name, (group, _) in values.items() if group not in ("enable", "source")]
        constant = [name for name in beyond if values[name][1] in ("0", "1")]
        other = [session["pin_slacks"][name] for name in beyond
                 if name not in constant and abs(session["pin_slacks"].get(name, INFINITE)) < INFINITE]
        value = "/".join(sorted({values[name][1] for name in held}))
        worst = f", worst {min(other):.1f} ps" if other else ""
        found = f"finds {timed} timed paths through them" if timed else "finds no timed path through them"
        notes.append(f"{mode} {check}: case analysis holds all {len(held)} clamp enables at {value}, so the timer "
                     f"propagates the constant through the clamp gates and {found}. The paths through the enables "
                     f"are untimed in this mode. Of the {len(beyond)} endpoints beyond the clamps, "
                     f"{len(constant)} are held constant and {len(other)} are timed from their other inputs{worst}.")
        if timed:
            faults.append(f"{timed} timed paths through clamp enables that case analysis holds")
    return rows, faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="sign-off folder of demod (layout/final.v, parasitics/)")
    parser.add_argument("--lane-views", required=True, help="folder of demod_lane_ss.lib and demod_lane_ff.lib")
    parser.add_argument("--config", default="signoff/demod.toml")
    parser.add_argument("--sdc", default="constraints/demod.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "func_l1off"])
    parser.add_argument("--live", nargs="*", default=["func"], help="modes in which the enables must be timed")
    parser.add_argument("--clamps", default="u_lane1_clamp.g_bit*.u_and")
    parser.add_argument("--iso", default="u_regs.l1_iso_bit*")
    parser.add_argument("--reset", default="u_regs.l1_reset_done*")
    parser.add_argument("--listed", type=int, default=3, help="full paths listed per source and endpoint group")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a timing script, which is appended")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        known = modes_of(args.config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        print("clamp_paths: FAIL")
        return 1
    faults = [f"mode {mode} is not named in {args.config}" for mode in args.modes if mode not in known]
    faults += [f"mode {mode} is not among --modes" for mode in args.live if mode not in args.modes]

    rows = []
    notes = []
    for mode in args.modes:
        if mode not in known:
            continue
        for check, corner, delay in CHECKS:
            log_path = work / f"{mode}_{corner}.log"
            report = work / f"paths_{mode}_{corner}.rpt"
            environment = {"CHECK_MODE": mode, "CHECK_CORNER": corner, "CHECK_DELAY": delay, "CHECK_TOP": args.top,
                           "CHECK_LANE_LIB": str(Path(args.lane_views) / f"demod_lane_{corner.lower()}.lib"),
                           "CHECK_SDC": args.sdc, "CHECK_CLAMPS": args.clamps, "CHECK_ISO": args.iso,
                           "CHECK_RESET": args.reset, "CHECK_REPORT": str(report.resolve()),
                           "CHECK_LISTED": str(args.listed)}
            with open(log_path, "w") as stream:
                try:
                    result = subprocess.run(shlex.split(args.timer) + [str(SCRIPT)], stdout=stream,
                                            stderr=subprocess.STDOUT, timeout=3600,
                                            env={**os.environ, **environment})
                    code = result.returncode
                except subprocess.TimeoutExpired:
                    code = "timeout"
            session = parse(log_path.read_text(errors="replace"))
            if code != 0 or not session["done"] or session["errors"]:
                faults.append(f"{mode} {corner}: the timer ended with code {code}; see {log_path}")
                faults += [f"{mode} {corner}: {line}" for line in session["errors"]]
                continue
            sources = ", ".join(f"{name} ({kind}" + (f", held at {session['values'][name][1]})"
                                                     if name in session["values"] else ")")
                                for kind, name in session["sources"])
            notes.append(f"{mode} {check}: {session['enables']} clamp enables, driven by {sources}")
            session_rows, session_faults, session_notes = review(mode, check, session, args.live)
            rows += session_rows
            notes += session_notes
            faults += [f"{mode} {corner}: {fault}" for fault in session_faults]

    with open(work / "summary.tsv", "w") as table:
        table.write("mode\tcheck\tgroup\tsource\ttimed\treached\theld\tworst_slack_ps\n")
        for mode, check, group, kind, timed, reached, held, worst in rows:
            worst_text = "" if worst is None else f"{worst:.1f}"
            table.write(f"{mode}\t{check}\t{group}\t{kind}\t{timed}\t{reached}\t{held}\t{worst_text}\n")

    lines = [f"{'mode':11s} {'check':6s} {'group':7s} {'source':7s} {'timed':>6s} {'reached':>8s} {'held':>5s} "
             f"{'worst (ps)':>11s}"]
    for mode, check, group, kind, timed, reached, held, worst in rows:
        worst_text = "untimed" if worst is None else f"{worst:.1f}"
        lines.append(f"{mode:11s} {check:6s} {group:7s} {kind:7s} {timed:6d} {reached:8d} {held:5d} {worst_text:>11s}")
    lines += notes
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("clamp_paths: " + ("FAIL" if faults else "PASS"))
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
