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

# The 1.1 GHz grade: its design descriptions against their generator, its
# synthesis, and the constraints of both levels on its netlists
step grade-designs make grade-designs check-grade-designs-bad
step grade-1100-synthesis make GRADE=1100 synth
step signoff-bank-1100-early signoff run signoff/agg_bank_1100.toml --early build/grade_1100/agg_bank/synth.v --out build/signoff/ci_bank_1100_early -j 8
step signoff-cluster-1100-early signoff run signoff/agg_cluster_1100.toml --early build/grade_1100/agg_cluster/synth.v --out build/signoff/ci_cluster_1100_early -j 8

echo "$passed passed, $failed failed"
((failed == 0))
