# Command runner for the checks

import os
import shlex
import signal
import subprocess
import sys
import threading
import time


class CheckError(Exception):
    pass


def say(prefix, text):
    print(f"{prefix}: {text}", flush=True)


def require_files(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing input {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))


def run(command, log_path, timeout, prefix, environment=None):
    """Run one command, echo the lines that carry the prefix, and return its exit status and output lines."""
    words = shlex.split(command) if isinstance(command, str) else list(command)
    if not words:
        raise CheckError("empty command")
    os.makedirs(os.path.dirname(os.path.abspath(log_path)), exist_ok=True)
    merged = dict(os.environ)
    merged.update(environment or {})
    start = time.monotonic()
    lines = []

    # Stream the output so that progress shows while the tool runs, and stop the
    # whole process group at the time-out, since a simulator may fork its build.
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in words) + "\n")
        try:
            process = subprocess.Popen(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace", env=merged, start_new_session=True)
        except OSError as error:
            raise CheckError(f"can't start {words[0]}: {error}")
        expired = threading.Event()

        def stop():
            expired.set()
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

        timer = threading.Timer(timeout, stop)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(prefix + ":"):
                    print(line, end="", flush=True)
            status = process.wait()
        finally:
            timer.cancel()
    if expired.is_set():
        raise CheckError(f"{words[0]} timed out after {timeout} s, see {log_path}")
    elapsed = time.monotonic() - start
    say(prefix, f"{os.path.basename(log_path)} ended with exit status {status} after {elapsed:.0f} s")
    return status, lines


def main_guard(prefix, body):
    """Run the check body, and turn every failure into one clear line and exit status 1."""
    try:
        body()
    except CheckError as error:
        say(prefix, f"FAIL {error}")
        sys.exit(1)
    except Exception as error:
        say(prefix, f"FAIL the check crashed: {type(error).__name__}: {error}")
        raise
