# Inputs of a run of the top's bench in Poppy, shared by the scripts that
# run it. Source it with the caller's name, the case and the case folder
# set in name, test_name and cases; it exits with 2 when the simulator, a
# case or a file is missing, and sets files to the sources in order.

for tool in poppy python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "$name: $tool not found" >&2
    exit 2
  fi
done
if [ ! -f "$cases/$test_name/stim.hex" ]; then
  echo "$name: no case $cases/$test_name" >&2
  exit 2
fi

# The kit models only its RVT cells, so the LVT cells that the RTL instantiates come from the project's own models.
files=$(python3 -c '
import json
design = json.load(open("design.json"))
cells = ["sim/%s_ASAP7_75t_L.sv" % cell for cell in ("BUFx4", "INVx1", "AO22x1", "ICGx1", "TIEHIx1", "TIELOx1")]
print(" ".join(cells + design["files"] + design["bench"]["files"]))
') || exit 2
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "$name: missing $file" >&2
    exit 2
  fi
done
