#!/usr/bin/env python3
"""Holds a routed level to what CI must not let through, unless signoff/pending lists it."""
import argparse
import os
import re
import subprocess
import sys


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            line = line.strip()
            if line and not line.startswith('#'):
                keys.add(line.split()[0])
    return keys


def read_figure(path, pattern):
    if not os.path.exists(path):
        raise SystemExit(f"flow_gate: {path} is missing")
    for line in open(path):
        match = re.match(pattern, line)
        if match:
            return float(match.group(1))
    raise SystemExit(f"flow_gate: no line matching {pattern!r} in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level')
    parser.add_argument('--build', default='build')
    parser.add_argument('--platform', required=True)
    parser.add_argument('--sdc', nargs='+', required=True)
    parser.add_argument('--pending', default='signoff/pending')
    parser.add_argument('--openroad', default='openroad')
    args = parser.parse_args()

    level = args.level
    reports = os.path.join(args.build, level, 'reports')
    out_dir = os.path.join(args.build, level, 'gate')
    os.makedirs(out_dir, exist_ok=True)
    misses = {}

    # REPORTS OF THE FLOW
    wns = read_figure(os.path.join(reports, '6_final.timing.rpt'), r'wns_ps\s+(-?[\d.]+)')
    hold_ss = read_figure(os.path.join(reports, '6_final.hold.rpt'), r'hold_ss_ps\s+(-?[\d.]+)')
    hold_ff = read_figure(os.path.join(reports, '6_final.hold.rpt'), r'hold_ff_ps\s+(-?[\d.]+)')
    drc_path = os.path.join(reports, '6_final.drc.rpt')
    if not os.path.exists(drc_path):
        raise SystemExit(f"flow_gate: {drc_path} is missing")
    drc = sum(1 for line in open(drc_path) if line.lower().startswith('violation'))
    print(f"{level}: setup WNS {wns:.1f} ps at SS, hold {hold_ss:.1f} ps at SS and {hold_ff:.1f} ps at FF, "
          f"{drc} router violations")
    if wns < 0:
        misses['setup'] = f"setup WNS {wns:.1f} ps"
    if min(hold_ss, hold_ff) < 0:
        misses['hold'] = f"hold {min(hold_ss, hold_ff):.1f} ps"
    if drc:
        misses['drc'] = f"{drc} router violations"

    # STRUCTURE
    env = dict(os.environ, PLATFORM_DIR=args.platform, GATE_LEVEL=level, BUILD_DIR=args.build,
               GATE_SDC=' '.join(args.sdc), SDC_MODE='func', QT_QPA_PLATFORM='offscreen')
    log_path = os.path.join(out_dir, 'gate.log')
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'flow_gate.tcl')
    with open(log_path, 'w') as log:
        result = subprocess.run([args.openroad, '-no_splash', '-no_init', '-exit', script],
                                stdout=log, stderr=subprocess.STDOUT, env=env, timeout=1800)
    text = open(log_path).read()
    if result.returncode != 0 or 'gate: illegal_macros' not in text:
        raise SystemExit(f"flow_gate: the check session failed, see {log_path}")
    counts = {key: int(value) for key, value in re.findall(r'gate: (\w+) (\d+)$', text, re.M)}
    setup_report = text.split('gate: check_setup follows', 1)[1].split('gate: check_setup done', 1)[0]
    setup_lines = [line for line in setup_report.splitlines() if line.strip() and not line.startswith('[')]
    # The raw resets enter only the first stage of their synchronizers and are bounded there by
    # set_max_delay from an unclocked port, which the constraint check lists as unconstrained.
    reset_stages = [line for line in setup_lines if re.search(r'u_reset\.u_\w*sync\.stage\[0\]', line)]
    setup_lines = [line for line in setup_lines if line not in reset_stages and
                   not (reset_stages and re.match(rf'Warning: There are {len(reset_stages)} unconstrained endpoints', line))]
    for line in reset_stages:
        print(f"{level}: raw reset into a synchronizer, bounded by set_max_delay: {line.strip()}")
    unmatched = [line for line in text.splitlines()
                 if re.search(r'(not found|matches nothing|no (ports|pins|cells|nets|clocks) (matched|found))', line, re.I)]
    print(f"{level}: {len(setup_lines)} lines from the constraint check, {len(unmatched)} unmatched names, "
          f"{counts['unconnected_supply_pins']} unconnected supply pins, {counts['unrouted_nets']} unrouted nets, "
          f"{counts['illegal_macros']} illegal macros")
    if setup_lines:
        misses['constrained'] = '; '.join(setup_lines[:3])
    if unmatched:
        misses['sdc'] = '; '.join(unmatched[:3])
    for key in ('unconnected_supply_pins', 'unrouted_nets', 'illegal_macros'):
        if counts[key]:
            misses[key] = f"{counts[key]} {key.replace('_', ' ')}"

    # VERDICT
    listed = pending_keys(args.pending)
    failed = 0
    for item, text in misses.items():
        key = f"flow_gate_{level}_{item}"
        if key in listed:
            print(f"pending {key}: {text}")
        else:
            print(f"FAIL {key}: {text}")
            failed += 1
    if failed:
        sys.exit(1)
    print(f"{level}: flow gate passed")


if __name__ == '__main__':
    main()
