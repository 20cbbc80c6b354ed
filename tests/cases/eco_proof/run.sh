#!/usr/bin/env bash
# ============================================================================
# run.sh : the functional patch's proof engine, on small written cases
# ============================================================================
# Pairs of functions that are equal and that differ, built from Liberty
# function strings as the patch builds them from cells, must be proven equal
# and told apart by ABC, a difference must come with a pattern from z3 that
# sets it, and a function the parser does not know must stop it.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
work=${BUILD_DIR:-build/tests}/eco_proof
mkdir -p "$work"
python3 - "$work" <<'PY'
import sys
sys.path.insert(0, "flow/scripts")
from eco_proof import Aig, ProofError, build, parse_function

work = sys.argv[1]
failures = 0


def expect(label, got, want):
    global failures
    if got != want:
        print(f"FAIL {label}: got {got}, want {want}")
        failures += 1
    else:
        print(f"pass {label}: {got}")


aig = Aig()
pins = {name: aig.input(name) for name in ("A1", "A2", "B", "C")}
ao21 = build(aig, parse_function("(A1 * A2) + (B)"), pins)
oai21 = build(aig, parse_function("(!A1 * !B) + (!A2 * !B)"), pins)
nand_or = build(aig, parse_function("!(!(A1 A2) * !B)"), pins)
rare = aig.AND(ao21, aig.AND(pins["C"], aig.AND(pins["A1"], pins["A2"])))
expect("AO21 against its NAND-OR form", aig.prove_equal([(ao21, nand_or)], work=work), [True])
expect("AO21 against the inverse of OAI21", aig.prove_equal([(ao21, oai21 ^ 1)], work=work), [True])
expect("AO21 against OAI21", aig.prove_equal([(ao21, oai21)], work=work), [False])
expect("AO21 against a term that differs in one of sixteen patterns",
       aig.prove_equal([(ao21, aig.OR(ao21, aig.AND(pins["C"], aig.AND(pins["A1"] ^ 1, pins["B"] ^ 1))))],
                       work=work), [False])
pattern = aig.counterexample(aig.XOR(ao21, rare), work=work)
value = aig.simulate(1, [pattern])
expect("the pattern from z3 sets the difference", value(aig.XOR(ao21, rare)) & 1, 1)
expect("no pattern for an equal pair", aig.counterexample(aig.XOR(ao21, nand_or), work=work), None)
for text in ("(A1 * ", "A1 # B"):
    try:
        parse_function(text)
        expect(f"function '{text}' stops the parser", "parsed", "ProofError")
    except ProofError:
        expect(f"function '{text}' stops the parser", "ProofError", "ProofError")
sys.exit(1 if failures else 0)
PY
