# ===========================================================================
# check.py : compares a testbench run with the reference model
# ===========================================================================

import argparse
import sys
import traceback

from . import exchange
from .judge import Judge

SHOWN_FAILURES = 40


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m tiemodel.check",
                                     description="Check a testbench run against the model.")
    parser.add_argument("case", help="directory with the stimulus")
    parser.add_argument("--results", help="directory with the testbench output "
                        "(default: the case directory)")
    parser.add_argument("--verbose", action="store_true")
    options = parser.parse_args(argv)

    try:
        case = exchange.read_case(options.case)
        results = exchange.read_results(options.results or options.case)
        report = Judge(case, results).run()
    except exchange.CaseError as error:
        print("error: %s" % error)
        print("0 passed, 1 failed")
        return 2
    except Exception:
        traceback.print_exc()
        print("0 passed, 1 failed")
        return 3

    for message in report.failures[:SHOWN_FAILURES]:
        print("FAIL %s" % message)
    if len(report.failures) > SHOWN_FAILURES:
        print("... %d more failures" % (len(report.failures) - SHOWN_FAILURES))
    if options.verbose:
        for message in report.notes:
            print("note %s" % message)
    print(report.summary())
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
