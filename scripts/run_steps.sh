#!/usr/bin/env bash
# Usage: run_steps.sh [-j THREADS] [--threads 'STEP:N ...'] [--needs 'STEP:STEP,STEP ...'] STEP...
set -uo pipefail

# Each step is a make target with its log in build/ci/STEP.log. Steps start in the order given.
# Without -j they run one at a time. With -j a step starts as soon as the steps it needs have
# passed and its threads (--threads, else 1) fit beside those running. A step's thread count
# reaches its make as the flow's, sign-off's and the simulator's. Any failed step fails the run,
# and so does a step whose needed step failed, without being started.
budget=0
declare -A threads=() needs=() verdict=() started=() step_of=()
while [ $# -gt 0 ]; do
  case $1 in
    -j) budget=$2; shift 2 ;;
    --threads)
      for entry in $2; do threads[${entry%%:*}]=${entry#*:}; done
      shift 2 ;;
    --needs)
      for entry in $2; do needs[${entry%%:*}]="${needs[${entry%%:*}]:-} ${entry#*:}"; done
      shift 2 ;;
    *) break ;;
  esac
done

waiting=("$@")
in_use=0
running=0
passed=0
failed=0
failed_names=()
mkdir -p build/ci
wall_start=$(date +%s)

finish() {
  local step=$1 result=$2 note=$3
  verdict[${step}]=${result}
  if [ "${result}" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names+=("${step}")
  fi
  echo "${result} ${step} (${note})"
}

start() {
  local step=$1
  local -a settings=()
  local count=${threads[${step}]:-}
  if [ -n "${count}" ]; then
    settings=("SIGNOFF_CORES=${count}" "NUM_CORES=${count}" "SIM_THREADS=${count}")
  fi
  echo "=== ${step}"
  started[${step}]=$(date +%s)
  make --no-print-directory "${step}" "${settings[@]}" > "build/ci/${step}.log" 2>&1 < /dev/null &
  step_of[$!]=${step}
  in_use=$((in_use + ${count:-1}))
  running=$((running + 1))
}

# Only this loop writes to the console, so that steps side by side never mix their lines.
while [ "${#waiting[@]}" -gt 0 ] || [ "${running}" -gt 0 ]; do

  # start what is ready and fits
  held=()
  for step in "${waiting[@]}"; do
    state=ready
    for name in ${needs[${step}]:-}; do
      for need in ${name//,/ }; do
        case ${verdict[${need}]:-} in
          PASS) ;;
          FAIL) state=${need} ;;
          *) [ "${state}" = ready ] && state=waiting ;;
        esac
      done
    done
    want=${threads[${step}]:-1}
    if [ "${state}" != ready ] && [ "${state}" != waiting ]; then
      finish "${step}" FAIL "not run, ${state} failed"
    elif [ "${state}" = ready ] && { [ "${running}" -eq 0 ] ||
        { [ "${budget}" -gt 0 ] && [ $((in_use + want)) -le "${budget}" ]; }; }; then
      start "${step}"
    else
      held+=("${step}")
    fi
  done
  waiting=("${held[@]}")

  # nothing running: what is left needs a step that is not in the list
  if [ "${running}" -eq 0 ]; then
    for step in "${waiting[@]}"; do
      finish "${step}" FAIL "not run, needs${needs[${step}]}"
    done
    break
  fi

  # collect the next step to end
  wait -n -p done_pid
  status=$?
  step=${step_of[${done_pid}]}
  running=$((running - 1))
  in_use=$((in_use - ${threads[${step}]:-1}))
  seconds=$(( $(date +%s) - started[${step}] ))
  if [ "${status}" -eq 0 ]; then
    finish "${step}" PASS "${seconds} s"
  else
    tail -n 40 "build/ci/${step}.log"
    finish "${step}" FAIL "${seconds} s"
  fi
done

echo "wall time $(( $(date +%s) - wall_start )) s"
if [ "${failed}" -gt 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
