# Bad-input run of the copy check in flow/eco_reroute.py: runs that script with an encoder that moves
# every point it writes by 1 nm, so that each rerouted wire lands 1 nm east of its scratch routing.
# The script must stop with FLW-1146 (the copy differs from its scratch routing).
# Run by `make eco-reroute-bad-copy` with openroad -python, on a copy of the ECO stage's inputs; it
# writes nothing into the build's ECO folder.
import os
import sys

import odb

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco_reroute.py")


class ShiftedEncoder(odb.dbWireEncoder):
    def addPoint(self, x, y, *rest):
        return super().addPoint(x + 1, y, *rest)


odb.dbWireEncoder = ShiftedEncoder
with open(SCRIPT) as source:
    code = compile(source.read(), SCRIPT, "exec")
try:
    exec(code, {"__name__": "__main__", "__file__": SCRIPT})
except SystemExit as stop:
    print(f"eco_reroute.py stopped with status {stop.code}", flush=True)
    sys.exit(stop.code)
print("eco_reroute.py ended without an error", flush=True)
sys.exit(0)
