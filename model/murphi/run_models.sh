#!/usr/bin/env bash
# Build and run the Murphi models of the frame order through the merge tree.
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
repo_dir=$(cd "$source_dir/../.." && pwd)
build_dir=${1:-$repo_dir/build/model}
time_limit=300
threads=2

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_models: '$tool' not found; the models need the Debian package rumur and a C compiler" >&2
    exit 2
  fi
done

mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)
failures=0

# run_model NAME SOURCE EXPECT [SED_EDIT...]
# EXPECT is "pass", or the error text that the run must report. Every edit
# must change the copy, so a renamed constant cannot turn a switch off.
run_model() {
  local name=$1 source=$2 expect=$3
  shift 3
  local model=$build_dir/$name.m log=$build_dir/$name.log
  cp "$source_dir/$source" "$model"
  for edit in "$@"; do
    local before
    before=$(md5sum < "$model")
    sed -i "$edit" "$model"
    if [ "$before" = "$(md5sum < "$model")" ]; then
      echo "FAIL $name: edit '$edit' matched nothing"
      failures=$((failures + 1))
      return
    fi
  done

  if ! rumur --threads "$threads" --deadlock-detection off \
       --output "$build_dir/$name.c" "$model" > "$build_dir/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model (see $build_dir/$name.rumur.log)"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
       > "$build_dir/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile (see $build_dir/$name.cc.log)"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS status
  timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1
  status=$?
  local elapsed=$((SECONDS - start))
  local explored
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | tail -1 | sed 's/^[[:space:]]*//; s/ states,.*/ states/')

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: stopped at the ${time_limit} s limit"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: $explored (${elapsed} s)"
    else
      echo "FAIL $name: $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//') (see $log)"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
      echo "PASS $name: counterexample as expected, \"$expect\" ($explored, ${elapsed} s)"
    else
      echo "FAIL $name: expected a counterexample \"$expect\" (see $log)"
      failures=$((failures + 1))
    fi
  fi
}

# message model
run_model hpf_frames hpf_frames.m pass

run_model hpf_frames_boundary_at_write hpf_frames.m \
  "cluster at a node input belongs to the node's frame" \
  's/BOUNDARY_AT_WRITE: false;/BOUNDARY_AT_WRITE: true;/'

# pipeline model, with the link on level-1 node 1
run_model hpf_merge_pipeline hpf_merge_pipeline.m pass

run_model hpf_merge_pipeline_no_link hpf_merge_pipeline.m pass \
  's/LINK: true;/LINK: false;/' \
  's/DRAIN_BOUND: 12;/DRAIN_BOUND: 11;/'

run_model hpf_merge_pipeline_head1 hpf_merge_pipeline.m pass \
  's/HEAD_DEPTH: 2;/HEAD_DEPTH: 1;/' \
  's/DRAIN_BOUND: 12;/DRAIN_BOUND: 17;/'

run_model hpf_merge_pipeline_strong_order hpf_merge_pipeline.m \
  "strong order claim: passed by a larger key accepted later" \
  's/STRONG_ORDER: false;/STRONG_ORDER: true;/'

# Each of these breaks one stated rule, so its check must fail. They show
# that the checks above can fail and that the drain bound is tight.
run_model hpf_merge_pipeline_leaf_register hpf_merge_pipeline.m \
  "frame without late clusters left out of key order" \
  's/LEAF_FLAG_REGISTERED: false;/LEAF_FLAG_REGISTERED: true;/'

run_model hpf_merge_pipeline_no_flight_term hpf_merge_pipeline.m \
  "frame without late clusters left out of key order" \
  '/& !cluster_in_flight(p)$/d'

run_model hpf_merge_pipeline_link_flag hpf_merge_pipeline.m \
  "frame without late clusters left out of key order" \
  's/LINK_FLAG_CHILD_TERM: true;/LINK_FLAG_CHILD_TERM: false;/'

run_model hpf_merge_pipeline_link_flag_registered hpf_merge_pipeline.m \
  "frame without late clusters left out of key order" \
  's/LINK_FLAG_REGISTERED: false;/LINK_FLAG_REGISTERED: true;/'

run_model hpf_merge_pipeline_short_latency hpf_merge_pipeline.m \
  "lone cluster held back past the data-path latency" \
  's/LATENCY: 5;/LATENCY: 4;/'

run_model hpf_merge_pipeline_short_drain hpf_merge_pipeline.m \
  "tree did not drain with no input" \
  's/DRAIN_BOUND: 12;/DRAIN_BOUND: 11;/'

if [ "$failures" -ne 0 ]; then
  echo "run_models: $failures run(s) failed"
  exit 1
fi
echo "run_models: all runs gave their expected result"
