#!/usr/bin/env bash
# Protocol model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-${BUILD:-build}/murphi}
limit=${MODEL_LIMIT:-300}
threads=4
failures=0

# install the checker
if ! command -v rumur >/dev/null 2>&1; then
  echo "rumur not found, installing it"
  apt-get update && apt-get install -y rumur
fi
if ! command -v rumur >/dev/null 2>&1 || ! command -v cc >/dev/null 2>&1; then
  echo "FAIL rumur or cc is missing"
  exit 1
fi
mkdir -p "$work"
echo "$(rumur --version), output in $work"

# generate and compile one verifier
build() {
  local name=$1 source=$2 deadlock=$3
  rumur --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1 &&
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1
}

# run one verifier and pass only on a clean run
check() {
  local name=$1 status message
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    echo "timed out after $limit s"
    return 2
  fi
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
    grep -oE '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$work/$name.log"
    return 0
  fi
  # take the message that follows the trace header
  message=$(awk '/liveness property/ { print; exit }
                 found && NF { print; exit }
                 /error trace for the error/ { found = 1 }' "$work/$name.log" \
    | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: /assertion failed: /')
  echo "${message:-no message} (exit status $status)"
  return 1
}

# list the rule switches of a model
switches() {
  sed -n '/rule switches/,/^$/p' "$1" | sed -n 's/^  \([A-Z_]*\): true;$/\1/p'
}

for entry in walk_messages:stuttering replay_pipeline:stuck; do
  model=${entry%%:*}
  deadlock=${entry##*:}
  source=$here/$model.m

  # check the model as specified
  echo "== $model"
  if ! build "$model" "$source" "$deadlock"; then
    echo "FAIL $model does not build, see $work/$model.*.log"
    failures=$((failures + 1))
    continue
  fi
  if result=$(check "$model"); then
    echo "PASS $model: $result"
  else
    echo "FAIL $model: $result"
    echo "     log in $work/$model.log"
    failures=$((failures + 1))
  fi

  # clear each switch and expect a failure
  for switch in $(switches "$source"); do
    variant=${model}_no_$(echo "$switch" | tr 'A-Z' 'a-z')
    sed "s/^  $switch: true;/  $switch: false;/" "$source" > "$work/$variant.m"
    if ! build "$variant" "$work/$variant.m" "$deadlock"; then
      echo "FAIL $variant does not build"
      failures=$((failures + 1))
      continue
    fi
    result=$(check "$variant")
    case $? in
      1) echo "caught  $switch off: $result" ;;
      0) echo "FAIL    $switch off passed, so its check is blind"
         failures=$((failures + 1)) ;;
      *) echo "FAIL    $switch off: $result"
         failures=$((failures + 1)) ;;
    esac
  done
done

if [ "$failures" -ne 0 ]; then
  echo "model checks: $failures failed"
  exit 1
fi
echo "model checks: all passed"
