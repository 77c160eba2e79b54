# ===========================================================================
# stage_watch.py : stops a nextpnr run whose placement overruns its bound
# ===========================================================================

import argparse
import os
import signal
import subprocess
import sys
import time

# The static placer's strict legalisation can search without end when a
# region is too full, and nextpnr prints nothing while it does. The log
# shows the end of placement by the first line of the router.
ROUTING_STARTED = "Info: Routing.."


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a command and stop it when its "
                                     "placement runs past a bound.")
    parser.add_argument("--log", required=True, help="the log file that nextpnr writes (-l)")
    parser.add_argument("--placement-minutes", type=float, required=True)
    parser.add_argument("--stage-out", required=True,
                        help="file that receives the stage the run ended in")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args(argv)
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command given")

    if os.path.exists(arguments.log):
        os.remove(arguments.log)
    started = time.monotonic()
    child = subprocess.Popen(command, start_new_session=True)
    stage = "placement"
    while True:
        try:
            status = child.wait(timeout=10)
            break
        except subprocess.TimeoutExpired:
            pass

        # The log stays short until routing, and is read no more after it.
        if stage == "placement" and os.path.exists(arguments.log):
            with open(arguments.log, errors="replace") as handle:
                if ROUTING_STARTED in handle.read():
                    stage = "routing"

        if stage == "placement" and time.monotonic() - started > 60 * arguments.placement_minutes:
            os.killpg(child.pid, signal.SIGTERM)
            try:
                child.wait(timeout=60)
            except subprocess.TimeoutExpired:
                os.killpg(child.pid, signal.SIGKILL)
                child.wait()
            with open(arguments.stage_out, "w") as handle:
                handle.write("stopped in placement after %.1f minutes, bound %.1f\n"
                             % ((time.monotonic() - started) / 60, arguments.placement_minutes))
            print("stage_watch: placement ran past its bound of %.1f minutes and was stopped"
                  % arguments.placement_minutes, file=sys.stderr)
            return 3

    if stage == "placement" and os.path.exists(arguments.log):
        with open(arguments.log, errors="replace") as handle:
            if ROUTING_STARTED in handle.read():
                stage = "routing"
    minutes = (time.monotonic() - started) / 60
    with open(arguments.stage_out, "w") as handle:
        if status == 0:
            handle.write("finished after %.1f minutes\n" % minutes)
        elif status == 124:
            handle.write("stopped by the time-out in %s after %.1f minutes\n" % (stage, minutes))
        else:
            handle.write("ended with status %d in %s after %.1f minutes\n" % (status, stage, minutes))
    return status


if __name__ == "__main__":
    sys.exit(main())
