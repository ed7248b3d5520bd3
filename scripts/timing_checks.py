#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import time

CORNERS = ("SS", "FF")
MODES = ("func", "shift")

# Sign-off's window for port registers on ASAP7: 5% of the period or 30 ps of the mean.
SKEW_SHARE = 0.05
SKEW_FLOOR_PS = 30.0


def run_sessions(args, script, sessions, extra_env=None):
    """Run one timing session for each (view, corner, mode), a few at a time.

    extra_env maps a session to further environment settings of its own."""
    os.makedirs(args.out, exist_ok=True)
    tool = shlex.split(args.tool)
    if not tool:
        sys.exit("timing_checks: no tool command given (run through make, which sets it)")

    def one(session):
        view, corner, mode = session
        name = f"{view}_{corner}_{mode}"
        report = os.path.join(args.out, name + ".txt")
        log = os.path.join(args.out, name + ".log")
        if os.path.exists(report):
            os.remove(report)
        env = dict(os.environ)
        env.update({
            "TIMING_VIEW": view,
            "TIMING_CORNER": corner,
            "SDC_MODE": mode,
            "CORE_PERIOD_PS": args.core_period_ps,
            "BUILD_DIR": args.levels_dir,
            "PLATFORM_DIR": args.platform,
            "TIMING_REPORT": os.path.abspath(report),
        })
        env.update((extra_env or {}).get(session, {}))
        start = time.time()
        try:
            with open(log, "w") as out:
                status = subprocess.run(tool + [script], env=env, stdout=out, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        seconds = time.time() - start
        lines = []
        if os.path.exists(report):
            with open(report) as text:
                lines = text.read().splitlines()
        if status != 0 or not lines or not lines[-1].startswith("DONE"):
            tail = ""
            if os.path.exists(log):
                with open(log) as text:
                    lines = text.readlines()
                errors = [line for line in lines if "Error" in line or "ERROR" in line]
                tail = "".join(errors[-3:] or lines[-5:])
            return session, None, seconds, f"session {name} did not finish (exit {status}), see {log}\n{tail}"
        return session, lines, seconds, None

    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for session, lines, seconds, error in pool.map(one, sessions):
            print(f"  {'_'.join(session)}: {seconds:.0f} s{'' if error is None else ', FAILED'}", flush=True)
            if error is not None:
                errors.append(error)
            else:
                results[session] = lines
    return results, errors


def levels_folder(args):
    """Folder in which the session scripts find both levels under their module names.

    A revision other than the base keeps its levels in folders of other names, so they are linked under
    those names in a folder of the run's own."""
    build = os.path.abspath(args.build)
    partition = os.path.abspath(args.partition_dir or os.path.join(build, "fec_partition"))
    top = os.path.abspath(args.top_dir or os.path.join(build, "karpathos_fec"))
    if partition == os.path.join(build, "fec_partition") and top == os.path.join(build, "karpathos_fec"):
        return build
    folder = os.path.abspath(os.path.join(args.out, "levels"))
    os.makedirs(folder, exist_ok=True)
    for name, target in (("fec_partition", partition), ("karpathos_fec", top)):
        link = os.path.join(folder, name)
        if os.path.islink(link):
            os.remove(link)
        os.symlink(target, link)
    return folder


def figures(lines):
    values = {}
    for line in lines:
        words = line.split()
        if words and words[0] == "FIGURE":
            values[words[1]] = float(words[2])
    return values


def paths(lines, kind, direction, count):
    found = []
    for line in lines:
        words = line.split()
        if len(words) == 6 and words[0] == "PATH" and words[1] == kind and words[2] == direction:
            found.append((float(words[3]), words[4], words[5]))
    return sorted(found)[:count]


def references(lines):
    found = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "REFERENCE":
            found[words[1]] = words[2]
    return found


REFERENCE_VARIABLES = {"clk_core": "PORT_REFERENCE_CORE", "clk_ring": "PORT_REFERENCE_RING"}


def check_flat(args):
    """Each level alone first, then the flat design with the top alone's port reference registers, so
    that the flat budgets count from the same registers whichever partition holds the flat mean."""
    script = os.path.join(args.scripts, "flat_timing.tcl")
    alone = [(view, corner, mode) for view in ("partition", "top") for corner in CORNERS for mode in MODES]
    results, errors = run_sessions(args, script, alone)
    failures = list(errors)
    flat_env = {}
    for corner in CORNERS:
        for mode in MODES:
            top = results.get(("top", corner, mode))
            if top is None:
                continue
            found = references(top)
            missing = [clock for clock in REFERENCE_VARIABLES if clock not in found]
            if missing:
                failures.append(f"top {corner} {mode}: no reference register for {' '.join(missing)}")
                continue
            flat_env[("flat", corner, mode)] = {REFERENCE_VARIABLES[clock]: found[clock] for clock in REFERENCE_VARIABLES}
    if args.reference_override:
        clock, pin = args.reference_override.split("=", 1)
        for env in flat_env.values():
            env[REFERENCE_VARIABLES[clock]] = pin
    flat_sessions = [("flat", corner, mode) for corner in CORNERS for mode in MODES]
    for session in flat_sessions:
        if session not in flat_env:
            failures.append(f"{' '.join(session)}: not run, the top alone gave no reference registers")
    flat_results, flat_errors = run_sessions(args, script, [s for s in flat_sessions if s in flat_env], flat_env)
    failures += flat_errors
    results.update(flat_results)
    sessions = flat_sessions + alone

    print("\nport reference registers (top alone, flat)")
    for corner in CORNERS:
        for mode in MODES:
            top = results.get(("top", corner, mode))
            flat = results.get(("flat", corner, mode))
            if top is None or flat is None:
                continue
            top_found, flat_found = references(top), references(flat)
            for clock in REFERENCE_VARIABLES:
                print(f"  {corner} {mode} {clock:<8} {top_found.get(clock, '-')}  {flat_found.get(clock, '-')}")
                if top_found.get(clock) != flat_found.get(clock):
                    failures.append(f"flat {corner} {mode}: {clock} budgets count from {flat_found.get(clock, 'no register')}, "
                                    f"not the top alone's {top_found.get(clock, '-')}")

    print("\nview       corner mode   setup WNS  setup TNS  hold WNS  hold TNS   into setup/hold   out of setup/hold   scan setup/hold  (ps)")
    for session in sessions:
        if session not in results:
            continue
        value = figures(results[session])

        def cell(key):
            return f"{value[key]:.1f}" if key in value else "-"

        view, corner, mode = session
        print(f"{view:<10} {corner:<6} {mode:<6} {cell('setup_wns_ps'):>9}  {cell('setup_tns_ps'):>9} {cell('hold_wns_ps'):>9} {cell('hold_tns_ps'):>9}"
              f"   {cell('setup_into_wns_ps'):>7}/{cell('hold_into_wns_ps'):<7}    {cell('setup_out_of_wns_ps'):>7}/{cell('hold_out_of_wns_ps'):<7}"
              f"    {cell('setup_scan_wns_ps'):>7}/{cell('hold_scan_wns_ps'):<7}")

    # FLAT AGAINST EACH LEVEL ALONE
    print("\nflat against the levels alone (flat minus the lower of the two, ps)")
    for corner in CORNERS:
        for mode in MODES:
            flat = results.get(("flat", corner, mode))
            alone = [results.get((view, corner, mode)) for view in ("partition", "top")]
            if flat is None or None in alone:
                continue
            flat_values = figures(flat)
            alone_values = [figures(lines) for lines in alone]
            for key in ("setup_wns_ps", "hold_wns_ps"):
                lowest = min(values[key] for values in alone_values)
                print(f"  {corner} {mode} {key[:-7]:<6} flat {flat_values[key]:8.1f}  partition {alone_values[0][key]:8.1f}"
                      f"  top {alone_values[1][key]:8.1f}  difference {flat_values[key] - lowest:+8.1f}")

    # WORST BOUNDARY PATHS
    print("\nworst boundary paths of the flat design (slack ps, start, end)")
    for corner in CORNERS:
        for mode in MODES:
            flat = results.get(("flat", corner, mode))
            if flat is None:
                continue
            for kind in ("setup", "hold"):
                for direction in ("into", "out_of", "scan"):
                    for slack, start, end in paths(flat, kind, direction, args.paths):
                        print(f"  {corner} {mode} {kind:<5} {direction:<6} {slack:9.1f}  {start} -> {end}")

    # VERDICT
    for corner in CORNERS:
        for mode in MODES:
            flat = results.get(("flat", corner, mode))
            if flat is None:
                continue
            value = figures(flat)
            for kind in ("setup", "hold"):
                if f"{kind}_wns_ps" not in value:
                    failures.append(f"flat {corner} {mode}: no {kind} figure in the report")
                elif value[f"{kind}_wns_ps"] < 0.0:
                    worst = paths(flat, kind, "worst", 1)
                    where = f", worst {worst[0][1]} -> {worst[0][2]}" if worst else ""
                    failures.append(f"flat {corner} {mode}: {kind} WNS {value[f'{kind}_wns_ps']:.1f} ps, "
                                    f"TNS {value[f'{kind}_tns_ps']:.1f} ps, {value[f'{kind}_failing']:.0f} failing ends{where}")
    return failures


def check_skew(args):
    sessions = [(view, corner, "func") for view in ("partition", "top") for corner in CORNERS]
    results, errors = run_sessions(args, os.path.join(args.scripts, "port_skew.tcl"), sessions)
    failures = list(errors)

    print("\nlevel      corner clock      period   window  registers  mean   port regs  port mean  spread  worst off  (ps)")
    for session in sessions:
        if session not in results:
            continue
        view, corner, _ = session
        clocks = {}
        registers = {}
        for line in results[session]:
            words = line.split()
            if words[0] == "CLOCK":
                clocks[words[1]] = {"period": float(words[3]), "count": int(words[5]), "mean": float(words[7])}
            elif words[0] == "PORTREG":
                registers.setdefault(words[1], []).append((float(words[2]), words[3], words[4]))
        if not registers:
            failures.append(f"{view} {corner}: no port register in the report")
        for clock, found in sorted(registers.items()):
            if clock not in clocks:
                failures.append(f"{view} {corner}: {clock} has port registers but no mean")
                continue
            mean = clocks[clock]["mean"]
            period = clocks[clock]["period"]
            window = max(SKEW_SHARE * period, SKEW_FLOOR_PS)
            times = [time for time, _, _ in found]
            worst = max(found, key=lambda entry: abs(entry[0] - mean))
            print(f"{view:<10} {corner:<6} {clock:<9} {period:8.1f} {window:8.1f} {clocks[clock]['count']:10d} {mean:6.1f}"
                  f" {len(found):10d} {sum(times) / len(times):10.1f} {max(times) - min(times):7.1f} {worst[0] - mean:+10.1f}")
            outside = [entry for entry in found if abs(entry[0] - mean) > window]
            for time, pin, port in sorted(outside, key=lambda entry: -abs(entry[0] - mean))[:args.paths]:
                failures.append(f"{view} {corner} {clock}: {pin} ({port}) arrives at {time:.1f} ps, "
                                f"{time - mean:+.1f} ps from the mean {mean:.1f} ps, outside +-{window:.1f} ps")
            if len(outside) > args.paths:
                failures.append(f"{view} {corner} {clock}: {len(outside) - args.paths} more port registers outside the window")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Flat timing across the hierarchy, and clock arrival at the port registers of each level.")
    parser.add_argument("check", choices=("flat", "skew"))
    parser.add_argument("--tool", required=True, help="timing tool command; the session script is appended")
    parser.add_argument("--build", default="build")
    parser.add_argument("--partition-dir", help="build folder of the partition; default BUILD/fec_partition")
    parser.add_argument("--top-dir", help="build folder of the top; default BUILD/karpathos_fec")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--scripts", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", required=True)
    parser.add_argument("--core-period-ps", default="869.6")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--reference-override", metavar="CLOCK=PIN",
                        help="give the flat sessions this reference register instead of the top alone's (a test of the check)")
    args = parser.parse_args()

    args.levels_dir = levels_folder(args)
    start = time.time()
    print(f"{args.check}: sessions in {args.out}", flush=True)
    failures = check_flat(args) if args.check == "flat" else check_skew(args)
    print(f"\n{args.check}: {time.time() - start:.0f} s")
    if failures:
        for failure in failures:
            print(f"FAIL {args.check}: {failure}")
        sys.exit(1)
    print(f"PASS {args.check}")


if __name__ == "__main__":
    main()
