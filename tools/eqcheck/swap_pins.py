import re
import sys


def pin_span(text, instance, pin):
    start = text.find(f"\\{instance} ")
    if start < 0:
        sys.exit(f"no instance {instance}")
    end = text.index(");", start)
    match = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)").search(text, start, end)
    if match is None:
        sys.exit(f"no pin {pin} on {instance}")
    return match.span(1)


def main():
    source, target, pin, first, second = sys.argv[1:6]
    with open(source) as handle:
        text = handle.read()
    spans = sorted([pin_span(text, first, pin), pin_span(text, second, pin)])
    (start1, end1), (start2, end2) = spans
    net1 = text[start1:end1]
    net2 = text[start2:end2]
    if net1 == net2:
        sys.exit(f"{first} and {second} share the net {net1} on {pin}")
    text = text[:start1] + net2 + text[end1:start2] + net1 + text[end2:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"swapped {pin} of {first} ({net1}) and {second} ({net2})")


if __name__ == "__main__":
    main()
