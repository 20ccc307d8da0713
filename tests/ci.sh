#!/usr/bin/env bash
# The CI checks, each in its own step, with a closing count of passed and failed steps.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 30 "build/ci/$name.log"
    fi
    tail -n 1 "build/ci/$name.log"
}

# Synthesis of both levels
step synthesis make synth

# Function: lock, design, bench, coverage and mutants at both levels
step signoff-bank-function signoff run signoff/agg_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bank_function -j 8
step signoff-cluster-function signoff run signoff/agg_cluster.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_cluster_function -j 8

# Bank through global placement, with its stage checks and their faulty cases
step bank-place make pnr-ci
step bank-equivalence make equiv-bank EQUIV_NETLIST=build/agg_bank/place.v

# Cluster through placement on views of the placed bank, with its floorplan
# check and the outline cases
step cluster-place make pnr-ci-cluster BANK_VIEW_SOURCE=place

# Constraints and taps at both levels
step signoff-bank-early signoff run signoff/agg_bank.toml --early build/agg_bank/place.def --out build/signoff/ci_bank_early -j 8
step signoff-cluster-early signoff run signoff/agg_cluster.toml --early build/agg_cluster/synth.v --out build/signoff/ci_cluster_early -j 8

echo "$passed passed, $failed failed"
((failed == 0))
