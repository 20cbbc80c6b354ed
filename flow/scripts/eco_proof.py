# ============================================================================
# eco_proof.py : functions of two gate netlists as one and-inverter graph,
#                with equivalence decided by SAT
# ============================================================================
# The functional patch compares the base and the revised netlist cone by
# cone, with every register, macro output and port as a free variable that
# both netlists share by name. Equal structure is found by hashing; any
# other pair is decided by ABC's SAT engine (&sat) on a miter with one
# output for each pair, and a pair counts as equal only when the engine
# proves it: a pair that it leaves undecided counts as different. Patterns
# that tell two functions apart come from z3 on the pair's own CNF, so that
# simulation sees the conditions that random patterns miss.

import gzip
import hashlib
import os
import random
import re
import subprocess
import tempfile


class ProofError(Exception):
    pass


# ----------------------------------------------------------------------------
# And-inverter graph
# ----------------------------------------------------------------------------
# Literal 2*v is node v, 2*v+1 its complement; node 0 is the constant 0.
class Aig:
    def __init__(self):
        self.nodes = [None]
        self.strash = {}
        self.inputs = {}
        self.labels = {}

    def input(self, label):
        lit = self.inputs.get(label)
        if lit is None:
            self.nodes.append(("i", label))
            lit = 2 * (len(self.nodes) - 1)
            self.inputs[label] = lit
            self.labels[lit >> 1] = label
        return lit

    def AND(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1:
            return b
        if a == b:
            return a
        if a ^ 1 == b:
            return 0
        lit = self.strash.get((a, b))
        if lit is None:
            self.nodes.append(("a", a, b))
            lit = 2 * (len(self.nodes) - 1)
            self.strash[(a, b)] = lit
        return lit

    def OR(self, a, b):
        return self.AND(a ^ 1, b ^ 1) ^ 1

    def XOR(self, a, b):
        return self.OR(self.AND(a, b ^ 1), self.AND(a ^ 1, b))

    def cone(self, lits):
        """Nodes under the literals, in creation (topological) order."""
        seen = set()
        stack = [lit >> 1 for lit in lits]
        while stack:
            var = stack.pop()
            if var == 0 or var in seen:
                continue
            seen.add(var)
            node = self.nodes[var]
            if node[0] == "a":
                stack.append(node[1] >> 1)
                stack.append(node[2] >> 1)
        return sorted(seen)

    def compose(self, lit, values, memo):
        """The literal with the inputs of 'values' (label -> literal) replaced."""
        var = lit >> 1
        if var not in memo:
            order = [v for v in self.cone([lit]) if v not in memo]
            for v in order:
                node = self.nodes[v]
                if node[0] == "i":
                    memo[v] = values.get(node[1], 2 * v)
                else:
                    memo[v] = self.AND(memo[node[1] >> 1] ^ (node[1] & 1), memo[node[2] >> 1] ^ (node[2] & 1))
        return (memo[var] if var else 0) ^ (lit & 1)

    # ------------------------------------------------------------------------
    # Simulation: one Python integer of 'width' bits per node
    # ------------------------------------------------------------------------
    def simulate(self, width, patterns=()):
        """Random words for every input, with the given patterns (each a dict
        label -> 0/1) in the lowest bits; returns value(lit)."""
        mask = (1 << width) - 1
        values = [0]
        fixed = {}
        for index, pattern in enumerate(patterns):
            for label, bit in pattern.items():
                fixed.setdefault(label, []).append((index, bit))
        count = len(patterns)
        for node in self.nodes[1:]:
            if node[0] == "i":
                word = random.Random(hashlib.sha1(node[1].encode()).hexdigest()).getrandbits(width)
                if count:
                    word &= ~((1 << count) - 1)
                    for index, bit in fixed.get(node[1], []):
                        word |= bit << index
                values.append(word)
            else:
                a = values[node[1] >> 1] ^ (mask if node[1] & 1 else 0)
                b = values[node[2] >> 1] ^ (mask if node[2] & 1 else 0)
                values.append(a & b)

        def value(lit):
            return values[lit >> 1] ^ (mask if lit & 1 else 0)
        return value

    # ------------------------------------------------------------------------
    # AIGER (binary) of the cone of some outputs
    # ------------------------------------------------------------------------
    def write_aiger(self, path, outputs):
        order = self.cone(outputs)
        inputs = [v for v in order if self.nodes[v][0] == "i"]
        ands = [v for v in order if self.nodes[v][0] == "a"]
        number = {0: 0}
        for index, var in enumerate(inputs + ands):
            number[var] = index + 1

        def renum(lit):
            return 2 * number[lit >> 1] + (lit & 1)

        def encode(x):
            out = bytearray()
            while x & ~0x7F:
                out.append((x & 0x7F) | 0x80)
                x >>= 7
            out.append(x)
            return bytes(out)
        with open(path, "wb") as channel:
            channel.write(f"aig {len(inputs) + len(ands)} {len(inputs)} 0 {len(outputs)} {len(ands)}\n".encode())
            for lit in outputs:
                channel.write(f"{renum(lit)}\n".encode())
            for var in ands:
                node = self.nodes[var]
                lhs = 2 * number[var]
                r0, r1 = renum(node[1]), renum(node[2])
                if r0 < r1:
                    r0, r1 = r1, r0
                channel.write(encode(lhs - r0) + encode(r0 - r1))
        return inputs

    # ------------------------------------------------------------------------
    # Proofs
    # ------------------------------------------------------------------------
    def prove_zero(self, lits, conflicts=200000, work=None):
        """For each literal: True where ABC proves it constant 0. Undecided
        and satisfiable outputs are both False."""
        results = [None] * len(lits)
        asked = []
        for index, lit in enumerate(lits):
            if lit == 0:
                results[index] = True
            elif lit == 1:
                results[index] = False
            else:
                asked.append(index)
        self.last_counts = {"Unsat": 0, "Sat": 0, "Undef": 0}
        if not asked:
            return results
        folder = work or tempfile.mkdtemp(prefix="eco_proof_")
        os.makedirs(folder, exist_ok=True)
        miter = os.path.join(folder, "miter.aig")
        solved = os.path.join(folder, "solved.aig")
        for path in (miter, solved):
            if os.path.exists(path):
                os.remove(path)
        self.write_aiger(miter, [lits[i] for i in asked])
        run = subprocess.run(["yosys-abc", "-c", f"&r {miter}; &sat -z -C {conflicts} -v; &w {solved}"],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(solved):
            raise ProofError(f"ABC failed on {miter}: {run.stdout[-2000:]} {run.stderr[-2000:]}")
        counts = {}
        for kind in ("Unsat", "Sat", "Undef"):
            match = re.search(rf"^{kind}\s+calls\s+(\d+)", run.stdout, re.M)
            if match is None:
                raise ProofError(f"ABC printed no count of {kind} calls for {miter}")
            counts[kind] = int(match.group(1))
        with open(solved, "rb") as channel:
            header = channel.readline().split()
            if header[0] != b"aig" or int(header[4]) != len(asked):
                raise ProofError(f"{solved}: unexpected header {header}")
            if int(header[3]) != 0:
                raise ProofError(f"{solved}: latches in a combinational miter")
            outputs = [int(channel.readline()) for _ in asked]
        for index, lit in zip(asked, outputs):
            results[index] = lit == 0
        self.last_counts = counts
        return results

    def prove_equal(self, pairs, **options):
        return self.prove_zero([self.XOR(a, b) for a, b in pairs], **options)

    def counterexample(self, lit, work=None):
        """An input pattern (label -> 0/1) that sets the literal, from z3, or
        None when the literal is unsatisfiable."""
        if lit == 0:
            return None
        order = self.cone([lit])
        clauses = []
        for var in order:
            node = self.nodes[var]
            if node[0] == "a":
                a = (node[1] >> 1) * (-1 if node[1] & 1 else 1)
                b = (node[2] >> 1) * (-1 if node[2] & 1 else 1)
                clauses += [(-var, a), (-var, b), (var, -a, -b)]
        clauses.append(((lit >> 1) * (-1 if lit & 1 else 1),))
        folder = work or tempfile.mkdtemp(prefix="eco_proof_")
        path = os.path.join(folder, "cex.cnf")
        with open(path, "w") as channel:
            channel.write(f"p cnf {max(order)} {len(clauses)}\n")
            for clause in clauses:
                channel.write(" ".join(str(x) for x in clause) + " 0\n")
        run = subprocess.run(["z3", "-dimacs", path], capture_output=True, text=True)
        if run.stdout.startswith("s UNSATISFIABLE"):
            return None
        if not run.stdout.startswith("s SATISFIABLE"):
            raise ProofError(f"z3 gave no answer on {path}: {run.stdout[:200]} {run.stderr[:200]}")
        model = set()
        for line in run.stdout.splitlines():
            if line.startswith("v "):
                model.update(int(x) for x in line.split()[1:])
        return {self.nodes[v][1]: (1 if v in model else 0) for v in order if self.nodes[v][0] == "i"}


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def read_functions(liberty_files, types):
    """Output pin functions of the given cell types: type -> {pin: text}."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            if name not in types or name in functions:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                following = body[pin.end():]
                nxt = re.search(r"\n\s*pin\s*\(", following)
                block_text = following[:nxt.start() if nxt else len(following)]
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", block_text)
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions


TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    """Liberty function text as a tree: ('v', pin), ('c', 0/1), ('not', x),
    ('and'|'or'|'xor', x, y). Juxtaposition is AND; ' after an operand is
    NOT."""
    tokens = []
    for name, constant, other in TOKEN.findall(text):
        if name:
            tokens.append(("v", name))
        elif constant:
            tokens.append(("c", int(constant)))
        elif other.strip():
            tokens.append(("op", other))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else ("end", None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = expression()
            if take() != ("op", ")"):
                raise ProofError(f"unbalanced parenthesis in function '{text}'")
        elif kind in ("v", "c"):
            node = (kind, value)
        else:
            raise ProofError(f"unexpected {value!r} in function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif kind in ("v", "c") or (kind == "op" and value in ("!", "(")):
                node = ("and", node, primary())
            else:
                return node

    def xor_term():
        node = term()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek()[0] == "op" and peek()[1] in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ProofError(f"trailing text in function '{text}'")
    return tree


def build(aig, tree, inputs):
    kind = tree[0]
    if kind == "v":
        if tree[1] not in inputs:
            raise ProofError(f"function names pin {tree[1]}, which the cell does not connect")
        return inputs[tree[1]]
    if kind == "c":
        return tree[1]
    if kind == "not":
        return build(aig, tree[1], inputs) ^ 1
    a = build(aig, tree[1], inputs)
    b = build(aig, tree[2], inputs)
    return {"and": aig.AND, "or": aig.OR, "xor": aig.XOR}[kind](a, b)


# ----------------------------------------------------------------------------
# A netlist's nets as literals
# ----------------------------------------------------------------------------
class Cones:
    """Literals of a netlist's bits. 'netlist' has drivers, kinds, cells and
    inputs(name) as in eco_patch.Netlist; 'overrides' maps bits to literals
    that replace their drivers (a substitution)."""

    def __init__(self, aig, netlist, functions, tag, overrides=None):
        self.aig = aig
        self.netlist = netlist
        self.functions = functions
        self.tag = tag
        self.overrides = dict(overrides or {})
        self.memo = {}
        self.trees = {}

    def label(self, bit):
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            return f"undriven:{self.tag}:{bit}"
        if driver[0] == "port":
            return "port:" + driver[1]
        return f"source:{driver[1]}/{driver[2]}"

    def lit(self, bit):
        if isinstance(bit, str):
            if bit in ("0", "1"):
                return int(bit)
            return self.aig.input(f"undriven:{self.tag}:{bit}")
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in self.overrides:
                self.memo[current] = self.overrides[current]
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None or driver[0] == "port" or self.netlist.kinds[driver[1]] != "logic":
                self.memo[current] = self.aig.input(self.label(current))
                stack.pop()
                continue
            name = driver[1]
            inputs = self.netlist.inputs(name)
            missing = [b for _, b in inputs if not isinstance(b, str) and b not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            kind = self.netlist.cells[name]["type"]
            key = (kind, driver[2])
            if key not in self.trees:
                text = self.functions.get(kind, {}).get(driver[2])
                if text is None:
                    raise ProofError(f"no function for {kind} pin {driver[2]}")
                self.trees[key] = parse_function(text)
            values = {pin: (self.lit(b) if isinstance(b, str) else self.memo[b]) for pin, b in inputs}
            self.memo[current] = build(self.aig, self.trees[key], values)
            stack.pop()
        return self.memo[bit]
