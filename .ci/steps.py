"""Runs make targets side by side, each once the targets it needs have passed."""

import argparse
import os
import pathlib
import signal
import subprocess
import sys
import time


def pairs(text):
    table = {}
    for item in text.split():
        key, _, value = item.partition(":")
        table.setdefault(key, []).append(value)
    return table


def minutes(seconds):
    seconds = round(seconds)
    return f"{seconds // 60} min {seconds % 60:02d} s" if seconds >= 60 else f"{seconds} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("steps", nargs="+")
    parser.add_argument("--needs", default="", help="STEP:NEEDED pairs")
    parser.add_argument("--threads", default="", help="STEP:N pairs, passed to make as THREADS=N")
    parser.add_argument("--logs", required=True, help="folder for one log a step")
    parser.add_argument("--make", default="make")
    args = parser.parse_args()

    needs = pairs(args.needs)
    threads = {step: values[-1] for step, values in pairs(args.threads).items()}
    named = set(needs) | {need for values in needs.values() for need in values} | set(threads)
    unknown = sorted(named - set(args.steps))
    if unknown:
        sys.exit(f"ci: not among the steps: {' '.join(unknown)}")

    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    waiting = list(args.steps)
    running = {}
    verdicts = {}
    spans = {}

    def launch(step):
        command = [args.make, "--no-print-directory", step]
        if step in threads:
            command.append(f"THREADS={threads[step]}")
        log = open(logs / f"{step}.log", "w")
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        log.close()
        running[step] = process
        spans[step] = [time.monotonic() - start, None]
        print(f"   {spans[step][0]:5.0f} s  start {' '.join(command[2:])}", flush=True)

    def stop_all(signum, frame):
        for process in running.values():
            try:
                os.killpg(process.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        sys.exit(f"ci: stopped by signal {signum}")

    signal.signal(signal.SIGTERM, stop_all)
    signal.signal(signal.SIGINT, stop_all)

    while waiting or running:
        for step in list(waiting):
            states = [verdicts.get(need) for need in needs.get(step, [])]
            blocked = [need for need in needs.get(step, []) if verdicts.get(need) in ("failed", "skipped")]
            if blocked:
                waiting.remove(step)
                verdicts[step] = "skipped"
                print(f"== {step}: skipped, because {' and '.join(blocked)} did not pass", flush=True)
            elif all(state == "passed" for state in states):
                waiting.remove(step)
                launch(step)
        if waiting and not running:
            for step in waiting:
                verdicts[step] = "skipped"
                print(f"== {step}: skipped, because its needs wait on one another", flush=True)
            waiting.clear()

        time.sleep(1)
        for step, process in list(running.items()):
            status = process.poll()
            if status is None:
                continue
            del running[step]
            spans[step][1] = time.monotonic() - start
            verdicts[step] = "passed" if status == 0 else "failed"
            took = minutes(spans[step][1] - spans[step][0])
            print(f"== {step}: {verdicts[step]}" + (f" (exit {status})" if status else "") + f", {took}")
            print((logs / f"{step}.log").read_text(errors="replace").rstrip("\n"), flush=True)

    print(f"\n{'step':24} {'verdict':8} {'start':>6} {'end':>6}")
    for step in args.steps:
        begin, end = spans.get(step, [None, None])
        times = f"{begin:6.0f} {end:6.0f}" if end is not None else f"{'':6} {'':6}"
        print(f"{step:24} {verdicts[step]:8} {times}")
    print(f"wall time {minutes(time.monotonic() - start)}")

    counts = {verdict: sum(1 for value in verdicts.values() if value == verdict)
              for verdict in ("passed", "failed", "skipped")}
    closing = f"ci: {counts['passed']} passed, {counts['failed']} failed"
    if counts["skipped"]:
        closing += f", {counts['skipped']} skipped"
    print(closing)
    return 0 if counts["passed"] == len(args.steps) else 1


if __name__ == "__main__":
    sys.exit(main())
