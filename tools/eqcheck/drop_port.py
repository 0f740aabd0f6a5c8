import re
import sys


def drop_port(text, port):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"no port {port} in the header")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1) :]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
    return text


def main():
    port, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_port(text, port))


if __name__ == "__main__":
    main()
