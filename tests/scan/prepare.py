import re
import sys

CHAINS = 8
CLOCKS = ("clk", "pclk")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_chains(path):
    chains = {chain: [] for chain in range(CHAINS)}
    clocks = {chain: set() for chain in range(CHAINS)}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            text = line.strip()
            if text == "# chain order instance clock":
                continue
            fields = text.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in CLOCKS:
                fail(f"{path}:{number} is not 'chain order instance clock': {text!r}")
            chain = int(fields[0])
            order = int(fields[1])
            if chain not in chains:
                fail(f"{path}:{number} names chain {chain}, beyond the {CHAINS} chains")
            if order != len(chains[chain]):
                fail(f"{path}:{number} has order {order} where chain {chain} expects {len(chains[chain])}")
            chains[chain].append(plain(fields[2]))
            clocks[chain].add(fields[3])
    for chain in range(CHAINS):
        if not chains[chain]:
            fail(f"chain {chain} is empty in {path}")
        if len(clocks[chain]) != 1:
            fail(f"chain {chain} mixes clocks {sorted(clocks[chain])}")
    return chains, {chain: clocks[chain].pop() for chain in range(CHAINS)}


def read_netlist(path):
    cells = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[plain(match.group(2))] = match.group(1)
    if not cells:
        fail(f"{path} holds no cell instances")
    return cells


def main():
    if len(sys.argv) != 4:
        fail("usage: prepare.py CHAINS NETLIST WORK")
    chain_path, netlist_path, work = sys.argv[1:]
    chains, clocks = read_chains(chain_path)
    cells = read_netlist(netlist_path)

    # the list must be the netlist's own, with every scan flop on it
    listed = set()
    for chain in range(CHAINS):
        for name in chains[chain]:
            if name in listed:
                fail(f"{name} is listed twice")
            listed.add(name)
            if not cells.get(name, "").startswith("SDFH"):
                fail(f"{name} of chain {chain} is no scan flop of {netlist_path}")
    unlisted = sorted(name for name, master in cells.items() if master.startswith("SDFH") and name not in listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are on no chain, {unlisted[0]} first")

    longest = max(len(flops) for flops in chains.values())
    pattern = longest + 101
    timeout_ns = (longest + pattern + 20) * 5 * 2
    with open(f"{work}/plusargs", "w") as plusargs:
        plusargs.write(f"+pattern={pattern} +timeout={timeout_ns}")
        for chain in range(CHAINS):
            plusargs.write(f" +length{chain}={len(chains[chain])} +pclk{chain}={int(clocks[chain] == 'pclk')}")
        plusargs.write("\n")
    with open(f"{work}/cells.txt", "w") as used:
        for master in sorted(set(cells.values())):
            used.write(f"{master}\n")
    for chain in range(CHAINS):
        print(f"chain {chain}: {len(chains[chain])} flops on {clocks[chain]}")


if __name__ == "__main__":
    main()
