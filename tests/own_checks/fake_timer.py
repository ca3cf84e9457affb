#!/usr/bin/env python3
import os
import shutil
import sys

# stands in for the timer, and copies a table of arrivals to where the dump script writes its own
# The word fail makes it exit 1, and silent makes it exit 0 with no table.
table, script = sys.argv[1], sys.argv[2]
if "report_arrival" not in open(script).read() or not os.environ.get("FLAT_LIB_FILES"):
    sys.exit("the script or the libraries were not handed over")
if table == "fail":
    sys.exit("Error: flat design could not be linked")
if table != "silent":
    shutil.copy(table, os.environ["ARRIVALS"])
