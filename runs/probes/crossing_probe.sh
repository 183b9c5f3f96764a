#!/usr/bin/env bash
# Command copy probe: the partition's bench with runs/probes/mat_crossing_check.sv bound to every
# ring node, run by the sign-off command's bench check alone. The bind reaches inside the design,
# which the command's design check rejects for a sign-off bench, so this stays a probe
# (crossing-probe-1 in runs/runs.rst). Give a patched RTL folder as the first argument to run the
# probe on it in place of rtl/.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/crossing_probe
rtl=${1:-rtl}
mkdir -p $out

# Write the design file and configuration
python3 - "$rtl" $out <<'PY'
import json, sys
rtl, out = sys.argv[1], sys.argv[2]
design = json.load(open("designs/mat_stage.json"))
swap = lambda name: name.replace("rtl/", rtl.rstrip("/") + "/", 1) if name.startswith("rtl/") else name
design["files"] = [swap(name) for name in design["files"]]
design["bench"]["files"] = [swap(name) for name in design["bench"]["files"]] + ["runs/probes/mat_crossing_check.sv"]
json.dump(design, open(out + "/mat_stage.json", "w"), indent=2)
config = open("signoff/mat_stage.toml").read().split("\n[files]")[0]
config = config.replace('"designs/mat_stage.json"', '"%s/mat_stage.json"' % out)
macros = "".join('\n[[macro]]\nname = "%s"\nmodel = ["rtl/macro_models/%s.v"]\n' % (name, name)
                 for name in ("fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64"))
open(out + "/probe.toml", "w").write(config + macros)
PY

# Run the bench
echo "crossing probe: bench on $rtl"
signoff run $out/probe.toml --only bench -j 4 --out $out/run
