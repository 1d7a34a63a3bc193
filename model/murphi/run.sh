#!/bin/sh
set -eu

model=$1
run=$2
expected=$3
shift 3

source_dir=model/murphi
out=build/murphi
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIMEOUT:-300}

fail() {
  echo "MODEL $run: FAIL: $*" >&2
  exit 1
}

for tool in rumur cc timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found (rumur: apt-get install -y rumur)"
done
[ -f "$source_dir/$model.m" ] || fail "$source_dir/$model.m not found"
mkdir -p "$out"

# CONFIGURE
cp "$source_dir/$model.m" "$out/$run.m"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $name: [0-9]*;" "$out/$run.m" || fail "constant $name not found in $model.m"
  sed -i "s/^  $name: [0-9]*;/  $name: $value;/" "$out/$run.m"
  grep -q "^  $name: $value;" "$out/$run.m" || fail "constant $name not set to $value"
done

# GENERATE AND COMPILE
rumur --threads "$threads" --pack-state off --value-type int32_t \
  --output "$out/$run.c" "$out/$run.m" > "$out/$run.rumur.log" 2>&1 \
  || fail "rumur rejected the model, see $out/$run.rumur.log"
cc -O2 -mcx16 -o "$out/$run" "$out/$run.c" -lpthread > "$out/$run.cc.log" 2>&1 \
  || fail "compile failed, see $out/$run.cc.log"

# CHECK
status=0
timeout "$limit" "$out/$run" > "$out/$run.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "timed out after $limit s"
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$out/$run.log" | tr -s ' \t' ' ') \
  || fail "no state count in $out/$run.log"

if [ "$expected" = pass ]; then
  [ "$status" -eq 0 ] || fail "verifier exit $status, see $out/$run.log"
  grep -q "No error found" "$out/$run.log" || fail "no result line in $out/$run.log"
  echo "MODEL $run: PASS:$summary"
else
  [ "$status" -ne 0 ] || fail "seeded fault not caught:$summary"
  # A fault can show first on any of several properties, separated by "|", because the
  # threads of the verifier do not always reach the same error trace first.
  found=no
  rest=$expected
  while [ -n "$rest" ]; do
    text=${rest%%|*}
    case $rest in *"|"*) rest=${rest#*|} ;; *) rest= ;; esac
    grep -qF "$text" "$out/$run.log" && found=yes
  done
  [ "$found" = yes ] || fail "failed for another reason than '$expected', see $out/$run.log"
  echo "MODEL $run: FAULT CAUGHT ($expected):$summary"
fi
