"""The pending list of the project's own checks for Python checks, read by pending.tcl so that every check
takes its rows alike."""

import os
import subprocess

READER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pending.tcl")


class PendingError(Exception):
    pass


def pending_file():
    return os.environ.get("CHECK_PENDING", "signoff/pending")


def pending_row(key):
    """The pattern and reason of the row that matches key, or None."""
    answer = subprocess.run(["tclsh"], input=f"source {{{READER}}}\nset row [pending_row {{{key}}}]\n"
                            "puts [lindex $row 0]\nputs [lindex $row 1]\n", capture_output=True, text=True)
    if answer.returncode != 0:
        raise PendingError(f"could not read the pending list: {answer.stderr.strip()}")
    pattern, _, reason = answer.stdout.rstrip("\n").partition("\n")
    return (pattern, reason) if pattern else None


def listed_verdict(ok, key, figure):
    """As pending.tcl's listed_verdict: MISS while an unmet item's key is listed, FAIL when it is not, and FAIL
    when a met item's row is still there."""
    row = pending_row(key)
    if ok and row:
        return "FAIL", f"{figure}, met, so the pending row {row[0]} must go"
    if ok:
        return "PASS", figure
    if row:
        return "MISS", f"{figure}, listed in {pending_file()} as {row[0]}: {row[1]}"
    return "FAIL", f"{figure}, not listed as {key} in {pending_file()}"


def last_line(check, failures, misses):
    """As pending.tcl's last_line, from the count of failed items and the names of the listed misses."""
    if failures:
        return f"{check}: FAIL, {failures} items"
    if misses:
        return f"{check}: PASS but for {len(misses)} listed miss{'es' if len(misses) > 1 else ''}: {', '.join(misses)}"
    return f"{check}: PASS"
