#!/usr/bin/env python3
# ============================================================================
# frozen_except.py  The ECO's frozen exceptions from its patch report
# ============================================================================
# Usage: flow/eco/frozen_except.py PATCH_REPORT.json signoff/sdi_port_eco.toml

import json
import re
import sys

report_file, config_file = sys.argv[1:3]
report = json.load(open(report_file))

# The release gates that the patch removes, the new registers by their RTL
# groups and the new clock leaf buffers. Antenna diodes count as none of
# them, as fill does not.
removed = sorted(name.replace("\\", "") for name in report["cells_removed"]
                 if not name.startswith("ANTENNA_"))
groups = sorted({re.sub(r"(\[\d+\])?\$_[A-Z0-9_]+_$", "*", name.replace("\\", ""))
                 for name in report["new_registers"]})

begin = "# ---- Frozen exceptions, written by flow/eco/frozen_except.py"
end = "# ---- End of frozen exceptions"
if report.get("new_clock_buffers"):
    groups.append("eco_clock_*")
lines = [begin, "except = ["]
lines += ['  "%s",' % name for name in groups + removed]
lines += ["]",
          'reason = "the ECO adds its new registers on free sinks of the clock tree\'s leaves or on '
          'new leaf buffers of its own, and removes the release gates that no longer drive a load"',
          end]

text = open(config_file).read()
if begin in text:
    text = re.sub(re.escape(begin) + r".*?" + re.escape(end), "\n".join(lines), text, flags=re.S)
else:
    marker = "# ECO cells: except and reason are entered here once the ECO's cells are known."
    if marker not in text:
        raise SystemExit("frozen_except: no place for the exceptions in %s" % config_file)
    text = text.replace(marker, "\n".join(lines))
open(config_file, "w").write(text)
print("frozen_except: %d register groups, %d removed gates" % (len(groups), len(removed)))
