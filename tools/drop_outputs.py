import re
import sys


# The equivalence checker compares every output, and the scan outputs exist only in the
# layout, so the copy of the netlist that it reads has them as inner wires.
def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text)
    if count != 1:
        sys.exit(f"{source}: {count} declarations of output {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
