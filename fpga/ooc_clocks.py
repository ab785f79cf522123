# Out-of-context clock targets
#
# nextpnr runs this before packing. OOC_CLOCKS lists the clock ports that do not take the
# common --freq target, as name=MHz pairs. A name that is not a net of the unit stops the run.

import os

for item in os.environ.get("OOC_CLOCKS", "").split():
    name, frequency = item.split("=")
    if name not in ctx.nets:
        raise SystemExit(f"ooc_clocks: no net {name} in this unit")
    print(f"ooc_clocks: {name} at {frequency} MHz")
    ctx.addClock(name, float(frequency))
