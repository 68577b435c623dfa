import re
import sys


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def main():
    if len(sys.argv) != 5:
        print("usage: break_chain.py NETLIST CHAINS BROKEN_NETLIST BROKEN_CHAINS")
        sys.exit(1)
    netlist_path, chain_path, broken_netlist, broken_chains = sys.argv[1:]
    with open(chain_path) as chain_file:
        lines = chain_file.read().splitlines()
    entries = [line.split() for line in lines if not line.startswith("#")]

    # tie the scan input of the middle flop of chain 3 low
    chain3 = [fields[2] for fields in entries if fields[0] == "3"]
    victim = plain(chain3[len(chain3) // 2])
    with open(netlist_path) as netlist:
        text = netlist.read().splitlines(keepends=True)
    instance = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\(")
    broken = False
    inside = False
    for index, line in enumerate(text):
        match = instance.match(line)
        if match:
            inside = plain(match.group(1)) == victim
        if inside and ".SI(" in line:
            text[index] = re.sub(r"\.SI\((\\\S+ |[^)]*)\)", ".SI(1'b0)", line)
            broken = text[index] != line
            inside = False
    if not broken:
        print(f"no SI connection of {victim} found")
        sys.exit(1)
    with open(broken_netlist, "w") as netlist:
        netlist.writelines(text)

    # move the last flop of chain 5 to the end of chain 6, in the list only
    last5 = max(index for index, fields in enumerate(entries) if fields[0] == "5")
    moved = entries.pop(last5)
    length6 = sum(1 for fields in entries if fields[0] == "6")
    last6 = max(index for index, fields in enumerate(entries) if fields[0] == "6")
    entries.insert(last6 + 1, ["6", str(length6), moved[2], moved[3]])
    with open(broken_chains, "w") as chain_file:
        chain_file.write("# chain order instance clock\n")
        for fields in entries:
            chain_file.write(" ".join(fields) + "\n")
    print(f"SI of {victim} (chain 3, order {len(chain3) // 2}) tied low; {moved[2]} listed on chain 6")


if __name__ == "__main__":
    main()
