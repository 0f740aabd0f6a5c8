"""Write the sign-off configuration's bump sources for a die, from the bump rule and the M9 straps."""
import argparse


def strap_centers(net, low, high, pitch, offset, width):
    """Centers of the net's M9 straps that lie wholly between low and high."""
    first = offset if net == "VDD" else offset + pitch / 2
    centers = []
    center = first
    while center + width / 2 <= high:
        if center - width / 2 >= low:
            centers.append(center)
        center += pitch
    return centers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), required=True)
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--landing", type=float, default=10.0, help="half side of a bump's square")
    parser.add_argument("--strap-pitch", type=float, default=8.0, help="pitch of one net's M9 straps")
    parser.add_argument("--strap-offset", type=float, default=2.0, help="center of the first VDD strap")
    parser.add_argument("--strap-width", type=float, default=2.0)
    arguments = parser.parse_args()

    width, height = arguments.die
    pitch = arguments.bump_pitch
    if width % pitch or height % pitch:
        raise SystemExit(f"the die {width:g} x {height:g} um is not a whole number of {pitch:g} um bump pitches")
    columns = int(width // pitch)
    rows = int(height // pitch)
    half = arguments.strap_width / 2
    points = {"VDD": [], "VSS": []}
    for net in points:
        for column in range(columns):
            center_x = (0.5 + column) * pitch
            for row in range(rows):
                if (("VDD" if (column + row) % 2 == 0 else "VSS")) != net:
                    continue
                center_y = (0.5 + row) * pitch
                for x in strap_centers(net, center_x - arguments.landing, center_x + arguments.landing,
                                       arguments.strap_pitch, arguments.strap_offset, arguments.strap_width):
                    y = center_y - arguments.landing + half
                    while y <= center_y + arguments.landing - half + 1e-9:
                        points[net].append((x, y))
                        y += arguments.strap_width
    for net in ("VDD", "VSS"):
        items = [f'["M9", {x:g}, {y:g}]' for x, y in sorted(points[net])]
        print(f"sources.{net} = [")
        for start in range(0, len(items), 6):
            print("  " + ", ".join(items[start:start + 6]) + ",")
        print("]")


if __name__ == "__main__":
    main()
