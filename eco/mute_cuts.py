import subprocess
import sys
from pathlib import Path

import numpy

# CUT POINTS OF THE PATCH
# A net of the patched netlist whose function equals that of a net of the
# released netlist need not be copied: the cone can end there and take the
# released net from the database. Candidates are nets whose values agree over
# random patterns on the miter's shared inputs (ports and state cell pins),
# and each is then proved by SAT sweeping of the two nets' difference. Only
# proved pairs are written.
compare_dir = Path(sys.argv[1])
output = Path(sys.argv[2])
conflicts = int(sys.argv[3])
words = 64
seed = 1


def fail(message):
    sys.exit(f"mute_cuts: {message}")


# AIG
aag_path = compare_dir / "named.aag"
with aag_path.open() as stream:
    header = stream.readline().split()
    if len(header) != 6 or header[0] != "aag":
        fail(f"{aag_path} is not an ASCII AIGER file")
    maximum, input_count, latch_count, output_count, and_count = map(int, header[1:])
    if latch_count:
        fail(f"{aag_path} has {latch_count} latches")
    inputs = [int(stream.readline()) for _ in range(input_count)]
    outputs = [int(stream.readline()) for _ in range(output_count)]
    gates = numpy.loadtxt(stream, dtype=numpy.int64, max_rows=and_count, ndmin=2)
if gates.shape != (and_count, 3):
    fail(f"{aag_path} holds {gates.shape[0]} of its {and_count} AND gates")

# SIMULATION
values = numpy.zeros((maximum + 1, words), dtype=numpy.uint64)
generator = numpy.random.default_rng(seed)
for literal in inputs:
    values[literal >> 1] = generator.integers(0, 2**64, size=words, dtype=numpy.uint64)
ones = numpy.full(words, numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64)
for left, right_a, right_b in gates:
    if right_a >> 1 >= left >> 1 or right_b >> 1 >= left >> 1:
        fail(f"AND gate {left} is not in topological order")
    value_a = values[right_a >> 1] ^ ones if right_a & 1 else values[right_a >> 1]
    value_b = values[right_b >> 1] ^ ones if right_b & 1 else values[right_b >> 1]
    values[left >> 1] = value_a & value_b


def signature(literal):
    value = values[literal >> 1]
    return (value ^ ones if literal & 1 else value).tobytes()


# NETS
# Each bit of each net of the two netlists, by its literal. A net of one bit
# keeps its name, a bit of a wider net is named NAME[BIT].
bits = {"released": {}, "patched": {}}
widths = {}
for line in (compare_dir / "named.map").read_text().splitlines():
    fields = line.split(" ", 3)
    if fields[0] != "wire":
        continue
    if len(fields) != 4:
        fail(f"unparsed line in named.map: {line!r}")
    literal, bit, name = int(fields[1]), int(fields[2]), fields[3]
    design, separator, net = name.partition(".")
    if design not in bits or not separator:
        continue
    bits[design][(net, bit)] = literal
    widths[(design, net)] = max(widths.get((design, net), 0), bit + 1)


def net_name(design, net, bit):
    return f"{net}[{bit}]" if widths[(design, net)] > 1 else net


# A patched net may also equal the complement of a released net, and is then
# cut behind an inverter. A net of equal values is preferred.
shared = set(inputs) | {literal ^ 1 for literal in inputs} | {0, 1}
released = {}
for (net, bit), literal in sorted(bits["released"].items()):
    if literal in shared:
        continue
    name = net_name("released", net, bit)
    released.setdefault(signature(literal), (name, literal, "equal"))
for (net, bit), literal in sorted(bits["released"].items()):
    if literal in shared:
        continue
    name = net_name("released", net, bit)
    released.setdefault(signature(literal ^ 1), (name, literal ^ 1, "inverted"))

pairs = []
for (net, bit), literal in sorted(bits["patched"].items()):
    if literal in shared:
        continue
    match = released.get(signature(literal))
    if match:
        pairs.append((net_name("patched", net, bit), literal, match[0], match[1], match[2]))
inverted_count = sum(pair[4] == "inverted" for pair in pairs)
print(f"mute_cuts: {len(bits['patched'])} patched net bits, {len(pairs)} with a released net of equal "
      f"({len(pairs) - inverted_count}) or complementary ({inverted_count}) values")

# PROOF
# One output for each pair, the XOR of its two nets, written as binary AIGER,
# since ABC's reader of the ASCII form takes the input lines for outputs.
# After the sweep an output that is constant low is a proved pair, and any
# other is left out.
if inputs != list(range(2, 2 * input_count + 1, 2)):
    fail(f"the inputs of {aag_path} are not the first variables")
if not (gates[:, 0] == numpy.arange(2 * (input_count + 1), 2 * (input_count + and_count) + 1, 2)).all():
    fail(f"the AND gates of {aag_path} are not numbered in order")

next_variable = maximum + 1
extra = []
xor_outputs = []
for _, patched_literal, _, released_literal, _ in pairs:
    first, second, third = next_variable, next_variable + 1, next_variable + 2
    next_variable += 3
    extra.append((patched_literal, released_literal ^ 1))
    extra.append((patched_literal ^ 1, released_literal))
    extra.append((2 * first + 1, 2 * second + 1))
    xor_outputs.append(2 * third + 1)


def varint(number):
    encoded = bytearray()
    while number >= 0x80:
        encoded.append(number & 0x7f | 0x80)
        number >>= 7
    encoded.append(number)
    return encoded


proof_path = output.parent / "cuts.aig"
body = bytearray()
all_gates = [(int(a), int(b)) for _, a, b in gates] + extra
for index, (right_a, right_b) in enumerate(all_gates):
    left = 2 * (input_count + 1 + index)
    high, low = max(right_a, right_b), min(right_a, right_b)
    body += varint(left - high) + varint(high - low)
with proof_path.open("wb") as stream:
    stream.write(f"aig {next_variable - 1} {input_count} 0 {len(xor_outputs)} {len(all_gates)}\n".encode())
    stream.write("".join(f"{literal}\n" for literal in xor_outputs).encode())
    stream.write(bytes(body))

swept_path = output.parent / "cuts_swept.aig"
log_path = output.parent / "cuts_sweep.log"
with log_path.open("w") as log:
    result = subprocess.run(["yosys-abc", "-c", f"&r {proof_path}; &fraig -C {conflicts}; &w {swept_path}"],
                            stdout=log, stderr=subprocess.STDOUT)
if result.returncode != 0 or not swept_path.is_file():
    fail(f"the sweep of {proof_path} failed, see {log_path}")

with swept_path.open("rb") as stream:
    swept_header = stream.readline().split()
    if len(swept_header) < 6 or swept_header[0] != b"aig" or int(swept_header[4]) != len(pairs):
        fail(f"{swept_path} does not hold {len(pairs)} outputs")
    swept_outputs = [int(stream.readline()) for _ in range(len(pairs))]

proved = [pair for pair, literal in zip(pairs, swept_outputs) if literal == 0]
output.write_text("".join(f"{patched} {released_net} {kind}\n" for patched, _, released_net, _, kind in proved))
print(f"mute_cuts: {len(proved)} pairs proved, {len(pairs) - len(proved)} left out")
