"""Runs one openroad session for each corner and mode of a layout check."""

import os
import subprocess
from concurrent.futures import ThreadPoolExecutor

LAYOUT_STAGES = ("6_final", "5_route", "4_cts")


def latest_layout(flow_dir, stages=LAYOUT_STAGES):
    for stage in stages:
        path = os.path.join(flow_dir, stage + ".def")
        if os.path.exists(path):
            return path
    return None


def run_session(script, layout, mode, corner, out_dir, prefix, settings, threads):
    name = "%s_%s_%s" % (prefix, mode, corner)
    log_path = os.path.join(out_dir, name + ".log")
    report_path = os.path.join(out_dir, name + ".txt")
    if os.path.exists(report_path):
        os.remove(report_path)
    env = dict(os.environ)
    env.update({"LAYOUT_DEF": layout, "MODE": mode, "CORNER": corner, "REPORT_FILE": report_path,
                "CHECKS_DIR": out_dir, "SESSION_THREADS": str(threads)})
    env.update({key: str(value) for key, value in settings.items()})
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-threads", str(threads), "-exit", "-no_init",
               "-no_splash", script]
    with open(log_path, "w") as log:
        try:
            code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, env=env)
        except OSError as error:
            log.write("cannot start openroad: %s\n" % error)
            code = 127
    report = open(report_path).read() if os.path.exists(report_path) else ""
    failures = []
    if code not in (0, 1) or not report:
        failures = [line for line in open(log_path).read().splitlines()
                    if line.startswith(("FAIL:", "Error", "[ERROR"))]
    return {"name": name, "code": code, "report": report, "log": log_path, "errors": failures[-5:]}


def run_sessions(script, layout, cases, out_dir, prefix, settings, jobs, threads=4):
    """Runs (mode, corner) cases side by side, each openroad on the given threads."""
    os.makedirs(out_dir, exist_ok=True)
    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        futures = [pool.submit(run_session, script, layout, mode, corner, out_dir, prefix, settings,
                               threads)
                   for mode, corner in cases]
        return [future.result() for future in futures]
