#!/usr/bin/env python3
import argparse
import os
import shlex
import signal
import subprocess
import sys
import time


class Step:
    def __init__(self, text):
        fields = text.split('/')
        if len(fields) not in (2, 3) or not fields[0] or not fields[1].isdigit():
            raise SystemExit(f"ci: cannot read the step {text!r}, expected STEP/THREADS[/NEED+NEED]")
        self.name = fields[0]
        self.threads = int(fields[1])
        self.needs = [need for need in fields[2].split('+') if need] if len(fields) == 3 else []
        self.linked = bool(self.needs)
        self.state = 'waiting'
        self.alone = False
        self.process = None
        self.log = None
        self.start = None
        self.seconds = None
        self.note = ''


def say(text):
    print(text, flush=True)


def load():
    return ' '.join(f"{value:.1f}" for value in os.getloadavg())


def tail(path, count):
    try:
        with open(path, errors='replace') as log:
            return log.readlines()[-count:]
    except OSError as error:
        return [f"({error})\n"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--threads', type=int, required=True)
    parser.add_argument('--logs', required=True)
    parser.add_argument('--make', required=True)
    parser.add_argument('steps', nargs='+')
    args = parser.parse_args()

    # PLAN
    steps = [Step(text) for text in args.steps]
    by_name = {}
    for step in steps:
        if step.name in by_name:
            raise SystemExit(f"ci: the step {step.name} is listed twice")
        by_name[step.name] = step
    for step in steps:
        if step.threads > args.threads:
            raise SystemExit(f"ci: {step.name} takes {step.threads} threads, more than the {args.threads} of the run")
        for need in step.needs:
            if need not in by_name:
                raise SystemExit(f"ci: {step.name} needs {need}, which is not a step of the run")
            by_name[need].linked = True
    make = shlex.split(args.make)
    os.makedirs(args.logs, exist_ok=True)

    # A step runs after a failed step that it needs too, because its log then shows what is still
    # wrong. Its make call would build that step's files again, so it starts only when no other
    # step of the flow runs, and none starts beside it.
    def can_start(step, running, in_use):
        if any(by_name[need].state in ('waiting', 'running') for need in step.needs):
            return False
        if in_use + step.threads > args.threads:
            return False
        step.alone = any(by_name[need].state == 'failed' for need in step.needs)
        if step.alone and any(other.linked for other in running):
            return False
        if step.linked and any(other.alone for other in running):
            return False
        return True

    def stop(signal_number, frame):
        for step in steps:
            if step.state == 'running':
                say(f"== ci: stopping {step.name}")
                os.killpg(step.process.pid, signal.SIGTERM)
        for step in steps:
            if step.state == 'running':
                try:
                    step.process.wait(timeout=20)
                except subprocess.TimeoutExpired:
                    os.killpg(step.process.pid, signal.SIGKILL)
        say(f"ci: stopped by signal {signal_number}")
        sys.exit(128 + signal_number)

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    # RUN
    begin = time.monotonic()
    say(f"ci: {len(steps)} steps within {args.threads} threads, load average {load()}")
    while True:
        running = [step for step in steps if step.state == 'running']
        in_use = sum(step.threads for step in running)
        for step in steps:
            if step.state != 'waiting' or not can_start(step, running, in_use):
                continue
            path = os.path.join(args.logs, f"{step.name}.log")
            step.log = open(path, 'w')
            step.process = subprocess.Popen(make + [step.name], stdin=subprocess.DEVNULL, stdout=step.log,
                                            stderr=subprocess.STDOUT, start_new_session=True)
            step.state = 'running'
            step.start = time.monotonic()
            running.append(step)
            in_use += step.threads
            if step.alone:
                failed_needs = ', '.join(need for need in step.needs if by_name[need].state == 'failed')
                step.note = f"after {failed_needs} failed"
                say(f"== ci: {step.name} started alone, because {failed_needs} failed")
            threads = f"{step.threads} thread" + ('s' if step.threads > 1 else '')
            say(f"== ci: {step.name} started with {threads} ({in_use} of {args.threads} in use)")

        if not running:
            waiting = [step for step in steps if step.state == 'waiting']
            for step in waiting:
                step.state = 'failed'
                step.note = 'never started: its needs wait on each other'
                say(f"== ci: {step.name} FAILED, never started: its needs wait on each other")
            break

        time.sleep(1)
        for step in running:
            code = step.process.poll()
            if code is None:
                continue
            step.log.close()
            step.seconds = time.monotonic() - step.start
            if code == 0:
                step.state = 'passed'
                say(f"== ci: {step.name} passed in {step.seconds:.0f} s, load average {load()}")
            else:
                step.state = 'failed'
                say(f"== ci: {step.name} FAILED in {step.seconds:.0f} s (exit {code}), "
                    f"load average {load()}; end of {step.log.name}:")
                for line in tail(step.log.name, 20):
                    say(f"   {line.rstrip()}")

    # SUMMARY
    total = time.monotonic() - begin
    say(f"ci: {'step':<28} {'threads':>7} {'start s':>8} {'time s':>7}  result")
    for step in steps:
        start = f"{step.start - begin:.0f}" if step.start is not None else '-'
        seconds = f"{step.seconds:.0f}" if step.seconds is not None else '-'
        say(f"ci: {step.name:<28} {step.threads:>7} {start:>8} {seconds:>7}  {step.state} {step.note}".rstrip())
    say(f"ci: whole run {total:.0f} s, load average {load()}")
    failed = [step.name for step in steps if step.state == 'failed']
    if failed:
        say(f"ci: failed steps: {' '.join(failed)}")
    say(f"ci: {len(steps) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
