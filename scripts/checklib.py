# Shared steps of the project's checks

import os
import shlex
import signal
import subprocess
import sys
import threading
from pathlib import Path


class CheckError(Exception):
    pass


def finish(name, passed, figure):
    print(f"CHECK {'PASS' if passed else 'FAIL'} {name} {figure}")
    sys.exit(0 if passed else 1)


def require_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path


# Run a command, echo the lines that match a prefix, keep the whole output in a log and stop it after a time limit
def run_logged(command, log_path, timeout, echo_prefixes=(), cwd=None):
    words = shlex.split(command) if isinstance(command, str) else list(command)
    if not words:
        raise CheckError("empty command")
    print(f"run: {' '.join(words)}")
    print(f"log: {log_path}")
    try:
        process = subprocess.Popen(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", cwd=cwd, start_new_session=True)
    except OSError as error:
        raise CheckError(f"cannot start {words[0]}: {error}")

    # Kill the whole process group at the time limit
    timed_out = threading.Event()

    def stop():
        timed_out.set()
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass

    timer = threading.Timer(timeout, stop)
    timer.start()
    lines = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if any(line.startswith(prefix) for prefix in echo_prefixes):
                print(line, end="", flush=True)
    process.wait()
    timer.cancel()
    if timed_out.is_set():
        raise CheckError(f"{words[0]} did not finish within {timeout} s")
    return process.returncode, lines
