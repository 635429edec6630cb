#!/usr/bin/env python3
import re
import sys

# a hand-off SDC stands alone and carries what the block was timed with
failures = 0
for path in sys.argv[1:]:
    text = open(path).read()
    commands = [line.split()[0] for line in text.replace("\\\n", " ").splitlines() if line.strip() and not line.startswith("#")]
    found = {name: commands.count(name) for name in ("create_clock", "set_clock_uncertainty", "set_timing_derate",
                                                     "set_propagated_clock", "set_case_analysis", "set_input_delay",
                                                     "set_output_delay", "set_max_transition")}
    sources = [name for name in commands if name in ("source", "read_sdc")]
    missing = [name for name, count in found.items() if count == 0]
    status = "FAIL" if sources or missing else "ok  "
    failures += status == "FAIL"
    print(f"sdc: {status} {path.split('/')[-1]}: " + ", ".join(f"{count} {name}" for name, count in found.items())
          + (f", {len(sources)} source" if sources else "") + (f", none of {', '.join(missing)}" if missing else ""))
sys.exit(1 if failures or len(sys.argv) < 2 else 0)
