import argparse
import sys


def read_spef(path):
    header, names, ports, nets = [], {}, [], []
    section = "header"
    net = []
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "net"
                net = [line]
            elif section == "header":
                header.append(line)
            elif section == "names" and line.strip():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "ports" and line.strip():
                ports.append(line)
            elif section == "net":
                net.append(line)
                if line.startswith("*END"):
                    if any(entry.startswith("*P ") for entry in net):
                        nets.append(net)
                    section = "between"
    return header, names, ports, nets


def main():
    parser = argparse.ArgumentParser(
        description="Write the nets of a block's SPEF that reach its ports as a top-level SPEF.")
    parser.add_argument("spef", help="the block's SPEF")
    parser.add_argument("out", help="the top-level SPEF to write")
    parser.add_argument("--instance", required=True, help="the block's instance at the top")
    parser.add_argument("--design", required=True, help="the top's module")
    args = parser.parse_args()

    header, names, ports, nets = read_spef(args.spef)
    if not names or not ports or not nets:
        sys.exit(f"{args.spef}: no name map, ports or port nets found")

    # Port nets take the top's names, and everything else goes under the instance.
    port_nets = {net[0].split()[1] for net in nets}
    with open(args.out, "w") as out:
        for line in header:
            out.write(f'*DESIGN "{args.design}"\n' if line.startswith("*DESIGN ") else line)
        out.write("*NAME_MAP\n")
        for key, name in names.items():
            out.write(f"{key} {name if key in port_nets else args.instance + '/' + name}\n")
        out.write("\n*PORTS\n")
        out.writelines(ports)
        for net in nets:
            out.write("\n")
            out.writelines(net)
    print(f"{len(nets)} port nets of {len(ports)} ports")
    if len(nets) != len(ports):
        sys.exit(f"{args.spef}: {len(ports)} ports but {len(nets)} port nets")


if __name__ == "__main__":
    main()
