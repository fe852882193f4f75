import argparse
import sys


def port_nets(path):
    """Name map {index: (line number, name)} and [(net, [ports])] of every net that reaches a port."""
    names, nets = {}, []
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                net = (line.split()[1], [])
                nets.append(net)
                continue
            if section == "map":
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = (number, words[1])
                elif words:
                    section = None
            elif section == "net" and line.startswith("*P "):
                net[1].append(line.split()[1])
            elif section == "net" and line.startswith("*CAP"):
                section = None
    return names, [(name, ports) for name, ports in nets if ports]


def renames(names, nets):
    """{line number: new map line} for each net that reaches one port under another name."""
    taken = {name for _, name in names.values()}
    lines = {}
    for token, ports in nets:
        ports = [names[port][1] if port in names else port for port in ports]
        if token not in names:
            raise ValueError(f"net {token} is not in the name map")
        number, name = names[token]
        if name in ports:
            continue
        if len(ports) > 1:
            raise ValueError(f"net {name} joins the ports {' '.join(ports)}")
        if ports[0] in taken:
            raise ValueError(f"net {name} reaches port {ports[0]}, and another net already has that name")
        print(f"port net: {name} -> {ports[0]}")
        lines[number] = f"{token} {ports[0]}\n"
    return lines


def main():
    parser = argparse.ArgumentParser(description="Copy the parasitics with each port's net named after its port.")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        names, nets = port_nets(args.spef)
        if not names:
            raise ValueError(f"{args.spef}: no name map")
        lines = renames(names, nets)
        with open(args.spef) as spef, open(args.out, "w") as out:
            for number, line in enumerate(spef, 1):
                out.write(lines.get(number, line))
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"{args.out}: {len(nets)} port nets, {len(lines)} renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
