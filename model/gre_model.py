#!/usr/bin/env python3
import sys
from pathlib import Path
from types import SimpleNamespace

USERS = 32
ANTENNAS = 64
GROUP_USERS = 8
LOAD_BEATS = 512
MANTISSA_MAX = 32767
ACC_BITS = 40
RATE_MAX = 4095
TABLE_ENTRIES = 64

FLAG_NAMES = ("DUP", "SAT", "NEG", "ZERO", "DOM", "OVF")
FLAG_LSB = 121
POOL_LSB = 119
TAG_LSB = 111
SUM_LSB = 96
RATE_WIDTH = 12


# rounding and saturation

def R(x, k):
    if k <= 0:
        return x << -k
    half = 1 << (k - 1)
    if x >= 0:
        return (x + half) >> k
    return -((half - x) >> k)


def bitlen(x):
    return x.bit_length()


def saturate(x, limit=MANTISSA_MAX):
    if x > limit:
        return limit, True
    if x < -limit:
        return -limit, True
    return x, False


def saturate_unsigned(x, bits):
    return min(x, (1 << bits) - 1)


def round_complex(value, k):
    real, real_sat = saturate(R(value[0], k))
    imag, imag_sat = saturate(R(value[1], k))
    return (real, imag), real_sat or imag_sat


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def check_accumulator(value, where):
    limit = 1 << (ACC_BITS - 1)
    for part in value:
        if not -limit <= part < limit:
            raise OverflowError(f"{where}: {part} does not fit the {ACC_BITS}-bit accumulator")


# channel load

def channel_from_beats(beats):
    channel = [[None] * ANTENNAS for _ in range(USERS)]
    for beat, word in enumerate(beats):
        user = beat >> 4
        group = beat & 15
        for i in range(4):
            sample = (word >> (32 * i)) & 0xFFFFFFFF
            channel[user][4 * group + i] = (to_signed(sample & 0xFFFF, 16), to_signed(sample >> 16, 16))
    return channel


def beats_from_channel(channel):
    beats = []
    for beat in range(LOAD_BEATS):
        user = beat >> 4
        group = beat & 15
        word = 0
        for i in range(4):
            real, imag = channel[user][4 * group + i]
            word |= ((imag & 0xFFFF) << 16 | (real & 0xFFFF)) << (32 * i)
        beats.append(word)
    return beats


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# gram build

def exact_gram(channel):
    gram = [[None] * USERS for _ in range(USERS)]
    for u in range(USERS):
        for v in range(u, USERS):
            real = 0
            imag = 0
            for (ui, uq), (vi, vq) in zip(channel[u], channel[v]):
                real += ui * vi + uq * vq
                imag += ui * vq - uq * vi
            check_accumulator((real, imag), f"gram ({u},{v})")
            gram[u][v] = (real, imag)
    return gram


def pool_exponent(gram):
    largest = max(gram[u][u][0] for u in range(USERS))
    return max(0, bitlen(largest) - 14)


def stored_gram(gram, e_pool):
    stored = [[None] * USERS for _ in range(USERS)]
    for u in range(USERS):
        stored[u][u] = (R(gram[u][u][0], e_pool), 0)
        for v in range(u + 1, USERS):
            stored[u][v], _ = round_complex(gram[u][v], e_pool)
    return stored


def build_pool(channel):
    gram = exact_gram(channel)
    e_pool = pool_exponent(gram)
    return SimpleNamespace(channel=channel, gram=gram, e_pool=e_pool, stored=stored_gram(gram, e_pool))


def gram_entry(stored, u, v):
    if u <= v:
        return stored[u][v]
    return conj(stored[v][u])


# parameters at the pool scale

def lambda_mantissa(lambda_raw, e_pool):
    return R(lambda_raw, e_pool)


# the group is brought down by 2^-t when its largest regularized diagonal would pass the mantissa
def group_shift(stored, users, lamA0):
    largest = max(stored[u][u][0] for u in users) + lamA0
    t = 0
    while R(largest, t) > MANTISSA_MAX:
        t += 1
    return t


def sigma2_mantissa(sigma2_raw, e_pool, t):
    return R(sigma2_raw, e_pool + t - 8)


# gather

def gather(stored, users, lamA0, t):
    A = [[None] * GROUP_USERS for _ in range(GROUP_USERS)]
    for i, ui in enumerate(users):
        for j, uj in enumerate(users):
            if i == j:
                A[i][i] = (R(stored[ui][ui][0] + lamA0, t), 0)
            else:
                entry = gram_entry(stored, ui, uj)
                A[i][j] = (R(entry[0], t), R(entry[1], t))
    return A


def off_diagonal_bits(A):
    largest = 0
    for i in range(GROUP_USERS):
        for j in range(GROUP_USERS):
            if i != j:
                largest = max(largest, abs(A[i][j][0]), abs(A[i][j][1]))
    return bitlen(largest)


# reciprocal

def reciprocals(a):
    smallest = min(a)
    p = 0 if smallest == 0 else bitlen(smallest) - 1
    fD = p + 14
    r = []
    for value in a:
        if value == 0:
            r.append(16384)
        else:
            q = (1 << (fD + 1)) // value
            r.append((q + 1) >> 1)
    return p, fD, r


# series

def x_matrix(A, r, bo, fD):
    kX = max(bo - 1, fD - 18)
    fX = fD - kX
    X = [[(0, 0)] * GROUP_USERS for _ in range(GROUP_USERS)]
    overflow = False
    for i in range(GROUP_USERS):
        for j in range(GROUP_USERS):
            if i != j:
                product = (-r[i] * A[i][j][0], -r[i] * A[i][j][1])
                X[i][j], sat = round_complex(product, kX)
                overflow |= sat
    return kX, fX, X, overflow


def x_magnitude(X):
    return max(max(abs(X[i][j][0]), abs(X[i][j][1])) for i in range(GROUP_USERS) for j in range(GROUP_USERS))


# 1.0, the preload of X and seven products of two X entries bound every accumulator
def w_shift(fX, xm):
    return max(0, bitlen((1 << (2 * fX)) + (xm << fX) + 14 * xm * xm) - 15)


def w_accumulators(X, fX):
    acc = [[None] * GROUP_USERS for _ in range(GROUP_USERS)]
    for i in range(GROUP_USERS):
        for k in range(GROUP_USERS):
            real = (X[i][k][0] << fX) + ((1 << (2 * fX)) if i == k else 0)
            imag = X[i][k][1] << fX
            check_accumulator((real, imag), f"W preload ({i},{k})")
            for j in range(GROUP_USERS):
                product = cmul(X[i][j], X[j][k])
                real += product[0]
                imag += product[1]
                check_accumulator((real, imag), f"W acc ({i},{k}) after j={j}")
            acc[i][k] = (real, imag)
    return acc


def w_matrix(X, fX):
    kW = w_shift(fX, x_magnitude(X))
    fW = 2 * fX - kW
    acc = w_accumulators(X, fX)
    W = [[None] * GROUP_USERS for _ in range(GROUP_USERS)]
    overflow = False
    for i in range(GROUP_USERS):
        for k in range(GROUP_USERS):
            W[i][k], sat = round_complex(acc[i][k], kW)
            overflow |= sat
    return kW, fW, acc, W, overflow


# (X^2)_kk is the squared norm of row k of the symmetrically scaled E, so 1/2 or more there
# means a spectral radius of at least 0.7 and a poor three-term series
def weak_dominance(acc, fX):
    return any(2 * acc[k][k][0] >= 3 << (2 * fX) for k in range(GROUP_USERS))


def z_matrix(W, r, fW, fD):
    fZ = fW + fD - 14
    Z = [[None] * GROUP_USERS for _ in range(GROUP_USERS)]
    overflow = False
    for i in range(GROUP_USERS):
        for k in range(GROUP_USERS):
            product = (W[i][k][0] * r[k], W[i][k][1] * r[k])
            Z[i][k], sat = round_complex(product, 14)
            overflow |= sat
    return fZ, Z, overflow


def column_power(Z):
    zr = [Z[k][k][0] for k in range(GROUP_USERS)]
    C = [sum(Z[j][k][0] ** 2 + Z[j][k][1] ** 2 for j in range(GROUP_USERS)) for k in range(GROUP_USERS)]
    Cx = [C[k] - zr[k] ** 2 for k in range(GROUP_USERS)]
    return zr, C, Cx


# logarithm

def power_bitlen(base, squarings):
    # bitlen(base^(2^squarings)) from a lower and an upper bound on 64-bit mantissas.
    # the full power has about a million bits, so it is bracketed instead of computed.
    low, high, exponent = base, base, 0
    for _ in range(squarings):
        low *= low
        high *= high
        shift = max(0, bitlen(low) - 64)
        exponent = 2 * exponent + shift
        low >>= shift
        high = -(-high >> shift)
    if bitlen(low) != bitlen(high):
        raise ArithmeticError(f"bitlen of {base}^(2^{squarings}) is not resolved")
    return bitlen(low) + exponent


def log_table():
    # bitlen((64 + i)^(2^17)) - 1 = floor(2^17 log2(64 + i)), which gives the nearest integer of 2^16 log2(1 + i/64)
    table = []
    for i in range(TABLE_ENTRIES):
        twice = power_bitlen(64 + i, 17) - 1 - 6 * (1 << 17)
        table.append((twice + 1) // 2)
    table.append(1 << 16)
    return table


LOG_TABLE = log_table()


def log_fields(x):
    b = bitlen(x) - 1
    mm = x << (43 - b)
    index = (mm >> 37) & 0x3F
    t = (mm >> 27) & 0x3FF
    return b, index, t


def LOG(x):
    b, index, t = log_fields(x)
    step = LOG_TABLE[index + 1] - LOG_TABLE[index]
    return (b << 16) + LOG_TABLE[index] + R(step * t, 10)


# rate

def layer_rate(lamA, sig2R, P, zr, C, Cx, f):
    layer = SimpleNamespace(neg=False, sat=False, log_nu=None, log_de=None, d16=None)
    layer.alpha, _ = saturate(R(lamA * zr, f - 24), (1 << 27) - 1)
    layer.u = (1 << 24) - layer.alpha
    layer.s = saturate_unsigned(R(layer.u * layer.u, 24), 32)
    layer.q = saturate_unsigned(R(lamA * Cx, f), 40)
    layer.l = saturate_unsigned(R(lamA * layer.q, f - 24), 40)
    layer.v = saturate_unsigned(R(lamA * C, f), 40)

    layer.dn = zr - layer.v
    if layer.dn < 0:
        layer.dn = 0
        layer.neg = True
    layer.n = saturate_unsigned(R(sig2R * layer.dn, f - 16), 40)

    layer.Nu = saturate_unsigned(R(P * (layer.s + layer.l), 8) + layer.n, 44)
    layer.De = saturate_unsigned(R(P * layer.l, 8) + layer.n, 44)
    if layer.Nu == 0:
        layer.r = 0
    elif layer.De == 0:
        layer.r = RATE_MAX
        layer.sat = True
    else:
        layer.log_nu = LOG(layer.Nu)
        layer.log_de = LOG(layer.De)
        layer.d16 = layer.log_nu - layer.log_de
        layer.r = max(0, R(layer.d16, 8))
        if layer.r > RATE_MAX:
            layer.r = RATE_MAX
            layer.sat = True
    return layer


# result word

def pack_response(rates, total, tag, pool_count, flags):
    word = 0
    for k, rate in enumerate(rates):
        word |= rate << (RATE_WIDTH * k)
    word |= total << SUM_LSB
    word |= tag << TAG_LSB
    word |= (pool_count & 3) << POOL_LSB
    for bit, name in enumerate(FLAG_NAMES):
        if flags[name]:
            word |= 1 << (FLAG_LSB + bit)
    return word


def users_from_field(field):
    return [(field >> (5 * a)) & 31 for a in range(GROUP_USERS)]


def users_to_field(users):
    field = 0
    for a, user in enumerate(users):
        field |= user << (5 * a)
    return field


# one group

def evaluate_group(pool, users, tag, lambda_raw, sigma2_raw, power, pool_count=0):
    g = SimpleNamespace(users=list(users), tag=tag, e_pool=pool.e_pool, P=power)
    g.lamA0 = lambda_mantissa(lambda_raw, pool.e_pool)
    g.t = group_shift(pool.stored, users, g.lamA0)
    g.lamA = R(g.lamA0, g.t)
    g.sig2R = sigma2_mantissa(sigma2_raw, pool.e_pool, g.t)

    g.A = gather(pool.stored, users, g.lamA0, g.t)
    g.a = [g.A[i][i][0] for i in range(GROUP_USERS)]
    g.bo = off_diagonal_bits(g.A)

    g.p, g.fD, g.r_i = reciprocals(g.a)

    g.kX, g.fX, g.X, overflow_x = x_matrix(g.A, g.r_i, g.bo, g.fD)
    g.kW, g.fW, g.acc, g.W, overflow_w = w_matrix(g.X, g.fX)
    g.fZ, g.Z, overflow_z = z_matrix(g.W, g.r_i, g.fW, g.fD)

    g.zr, g.C, g.Cx = column_power(g.Z)
    g.layers = [layer_rate(g.lamA, g.sig2R, power, g.zr[k], g.C[k], g.Cx[k], g.fZ) for k in range(GROUP_USERS)]
    g.rates = [layer.r for layer in g.layers]
    g.total = sum(g.rates)

    g.flags = {
        "DUP": len(set(users)) < GROUP_USERS,
        "SAT": any(layer.sat for layer in g.layers),
        "NEG": any(layer.neg for layer in g.layers),
        "ZERO": 0 in g.a,
        "DOM": weak_dominance(g.acc, g.fX),
        "OVF": overflow_x or overflow_w or overflow_z,
    }
    g.rsp_data = pack_response(g.rates, g.total, tag, pool_count, g.flags)
    return g


# case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def load_case(folder):
    folder = Path(folder)
    lambda_raw, sigma2_raw, power = read_hex(folder / "params.hex")
    requests = [(word >> 40, users_from_field(word & ((1 << 40) - 1))) for word in read_hex(folder / "requests.hex")]
    count, e_pool = read_hex(folder / "meta.hex")
    return SimpleNamespace(
        channel=channel_from_beats(read_hex(folder / "channel.hex")),
        lambda_raw=lambda_raw, sigma2_raw=sigma2_raw, power=power,
        requests=requests, expected=read_hex(folder / "expected.hex"),
        count=count, e_pool=e_pool)


def evaluate_case(case, pool=None, pool_count=0):
    pool = pool or build_pool(case.channel)
    return [evaluate_group(pool, users, tag, case.lambda_raw, case.sigma2_raw, case.power, pool_count)
            for tag, users in case.requests]


# trace output

def number(value, bits):
    return f"0x{value & ((1 << bits) - 1):0{(bits + 3) // 4}x} ({value})"


def packed(entry):
    return f"{(entry[1] & 0xFFFF) << 16 | (entry[0] & 0xFFFF):08x}"


def print_matrix(name, matrix, scale):
    print(f"{name} ({scale}), hex {{Q,I}} then decimal I,Q")
    for i, row in enumerate(matrix):
        print(f"  row {i}: " + " ".join(packed(entry) for entry in row))
        print("         " + " ".join(f"{entry[0]:6d},{entry[1]:6d}" for entry in row))


def print_accumulators(acc):
    print("W accumulators, 40-bit hex I/Q")
    for i, row in enumerate(acc):
        print(f"  row {i}: " + " ".join(f"{entry[0] & (2**40 - 1):010x}/{entry[1] & (2**40 - 1):010x}" for entry in row))


def print_trace(case, index):
    pool = build_pool(case.channel)
    tag, users = case.requests[index]
    g = evaluate_group(pool, users, tag, case.lambda_raw, case.sigma2_raw, case.power)

    print(f"request {index}: tag {number(tag, 8)} users {users}")
    print(f"LAMBDA {number(case.lambda_raw, 32)} SIGMA2 {number(case.sigma2_raw, 32)} POWER {number(case.power, 16)}")
    print(f"e_pool {number(g.e_pool, 5)}")
    print(f"lamA0  {number(g.lamA0, 33)}")
    print(f"t      {number(g.t, 5)}")
    print(f"lamA   {number(g.lamA, 15)}")
    print(f"sig2R  {number(g.sig2R, 40)}")
    print_matrix("A", g.A, "mantissa units")
    print(f"a_i    {g.a}")
    print(f"bo     {number(g.bo, 4)}")
    print(f"p      {number(g.p, 4)}")
    print(f"fD     {number(g.fD, 5)}")
    print("r_i    " + " ".join(number(value, 15) for value in g.r_i))
    print(f"kX     {number(g.kX, 7)}")
    print(f"fX     {number(g.fX, 5)}")
    print_matrix("X", g.X, f"value x 2^-{g.fX}")
    print_accumulators(g.acc)
    print(f"kW     {number(g.kW, 7)}")
    print(f"fW     {number(g.fW, 7)}")
    print_matrix("W", g.W, f"value w 2^{-g.fW}")
    print(f"fZ     {number(g.fZ, 8)}")
    print_matrix("Z", g.Z, f"value z 2^{-g.fZ}")
    print("zr     " + " ".join(number(value, 16) for value in g.zr))
    print("C      " + " ".join(number(value, 34) for value in g.C))
    print("Cx     " + " ".join(number(value, 34) for value in g.Cx))

    for k, layer in enumerate(g.layers):
        print(f"layer {k} (user {users[k]})")
        print(f"  alpha  {number(layer.alpha, 28)}")
        print(f"  u      {number(layer.u, 29)}")
        print(f"  s      {number(layer.s, 32)}")
        print(f"  q      {number(layer.q, 40)}")
        print(f"  l      {number(layer.l, 40)}")
        print(f"  v      {number(layer.v, 40)}")
        print(f"  dn     {number(layer.dn, 40)}{'  NEG' if layer.neg else ''}")
        print(f"  n      {number(layer.n, 40)}")
        print(f"  Nu     {number(layer.Nu, 44)}")
        print(f"  De     {number(layer.De, 44)}")
        if layer.log_nu is not None:
            print(f"  LOG Nu {number(layer.log_nu, 22)} fields b,i,t {log_fields(layer.Nu)}")
            print(f"  LOG De {number(layer.log_de, 22)} fields b,i,t {log_fields(layer.De)}")
            print(f"  d16    {number(layer.d16, 22)}")
        print(f"  r      {number(layer.r, 12)} = {layer.r / 256:.4f} b/s/Hz{'  SAT' if layer.sat else ''}")

    print(f"sum    {number(g.total, 15)}")
    print("flags  " + " ".join(name for name in FLAG_NAMES if g.flags[name]))
    print(f"rsp_data {g.rsp_data:032x} (pool_count 0)")
    if index < len(case.expected):
        match = "matches" if case.expected[index] == g.rsp_data else "DIFFERS FROM"
        print(f"expected {case.expected[index]:032x} ({match} expected.hex)")


def print_table():
    print(f"  localparam logic [15:0] LOG_TABLE [{TABLE_ENTRIES}] = '{{")
    entries = [f"16'd{value}" for value in LOG_TABLE[:TABLE_ENTRIES]]
    for start in range(0, TABLE_ENTRIES, 8):
        tail = "," if start + 8 < TABLE_ENTRIES else ""
        print("    " + ", ".join(entries[start:start + 8]) + tail)
    print("  };")


def print_results(case):
    for index, g in enumerate(evaluate_case(case)):
        rates = " ".join(f"{rate:4d}" for rate in g.rates)
        flags = " ".join(name for name in FLAG_NAMES if g.flags[name])
        check = "ok" if index < len(case.expected) and case.expected[index] == g.rsp_data else "MISMATCH"
        print(f"{index:3d} tag {g.tag:3d} {g.rsp_data:032x} rates {rates} sum {g.total:5d} {flags} {check}")


def main(arguments):
    usage = "usage: gre_model.py trace CASE_DIR REQUEST | run CASE_DIR | table"
    if arguments[:1] == ["table"]:
        print_table()
    elif len(arguments) == 3 and arguments[0] == "trace":
        print_trace(load_case(arguments[1]), int(arguments[2], 0))
    elif len(arguments) == 2 and arguments[0] == "run":
        print_results(load_case(arguments[1]))
    else:
        print(usage, file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
