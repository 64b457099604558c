#!/usr/bin/env bash
# ============================================================================
# ci_groups.sh  Runs groups of make targets side by side for make ci
# ============================================================================
# Usage: scripts/ci_groups.sh NAME "TARGET ..." [NAME "TARGET ..."] ...
#
# Each group runs its targets in order in one make of its own, in the
# background, with its output in build/ci/NAME.log. When every group has
# ended, the logs are printed in turn and the groups that failed are named.
# The script fails if any group failed, or if a group's make could not be
# started; a group whose log is missing counts as failed.
set -u

if [ $# -eq 0 ] || [ $(( $# % 2 )) -ne 0 ]; then
  echo "ci_groups: give pairs of a group name and its targets" >&2
  exit 2
fi

make_cmd=${MAKE:-make}
mkdir -p build/ci
names=()
pids=()
while [ $# -gt 0 ]; do
  name=$1
  targets=$2
  shift 2
  if [ -z "$targets" ]; then
    echo "ci_groups: group $name has no target" >&2
    exit 2
  fi
  rm -f "build/ci/$name.log"
  # shellcheck disable=SC2086
  $make_cmd --no-print-directory $targets > "build/ci/$name.log" 2>&1 &
  names+=("$name")
  pids+=($!)
done

failed=()
for index in "${!pids[@]}"; do
  if ! wait "${pids[$index]}"; then
    failed+=("${names[$index]}")
  fi
done

for name in "${names[@]}"; do
  echo "---- ci group $name ----"
  if [ -f "build/ci/$name.log" ]; then
    cat "build/ci/$name.log"
  else
    echo "ci_groups: build/ci/$name.log is missing"
    case " ${failed[*]-} " in *" $name "*) ;; *) failed+=("$name") ;; esac
  fi
done

if [ "${#failed[@]}" -gt 0 ]; then
  echo "ci_groups: failed: ${failed[*]}"
  exit 1
fi
echo "ci_groups: ${names[*]} passed"
