#!/usr/bin/env python3
import argparse

# MESH
# M9 straps run upright every 20 um, VDD centred at 4 um and VSS one strap width and one space further east
# (flow/veq_top/pdn.tcl). They end at the last M8 crossing, 205 um up.
MESH_PITCH = 20.0
MESH_OFFSET = 4.0
MESH_WIDTH = 2.0
MESH_TOP = 205.0
DIE_WIDTH = 447.12

# PADS
# 16 um pads every 40 um along a row and every 26 um across rows, the nets alternating along a row and from
# row to row, so that each pad has pads of the other net on four sides. A pad sits on a strap of its own net.
PAD = 16.0
COLUMN_PITCH = 40.0
FIRST_COLUMN = 24.0
ROW_PITCH = 26.0
FIRST_ROW = 13.5
ROWS = 8
POINT_PITCH = 6.0

# VDD_SNS
# Its own pad is centred on the sensor. Its M9 strap and two M8 straps under the pad are placed by pdn.tcl
# (floorplan log: "VDD_SNS pad at 268.288 55.900 um, 2 M8 straps from y = 54.000 um, 1 M9 straps from
# x = 273.844 um"), and the sources are their crossings. Other pads keep 8 um from this one.
SENSE_PAD = (268.288, 55.9)
SENSE_POINTS = [(273.844, 54.0), (273.844, 58.0)]
SENSE_CLEARANCE = 8.0


def strap_centres(net):
    first = MESH_OFFSET if net == "VDD" else MESH_OFFSET + 2.0 * MESH_WIDTH
    centres = []
    x = first
    while x + MESH_WIDTH / 2.0 <= DIE_WIDTH:
        centres.append(round(x, 3))
        x += MESH_PITCH
    return centres


def pads():
    found = []
    for row in range(ROWS):
        y = FIRST_ROW + row * ROW_PITCH
        column = 0
        while FIRST_COLUMN + column * COLUMN_PITCH + PAD / 2.0 <= DIE_WIDTH:
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            site = FIRST_COLUMN + column * COLUMN_PITCH
            x = min(strap_centres(net), key=lambda centre: abs(centre - site))
            column += 1
            reach = PAD + SENSE_CLEARANCE
            if abs(x - SENSE_PAD[0]) < reach and abs(y - SENSE_PAD[1]) < reach:
                continue
            if x - PAD / 2.0 < 0 or x + PAD / 2.0 > DIE_WIDTH or y + POINT_PITCH > MESH_TOP:
                raise SystemExit(f"pad {net} at {x} {y} leaves the mesh")
            found.append((net, x, y))
    return found


def check(found):
    for index, (net, x, y) in enumerate(found):
        for other_net, other_x, other_y in found[index + 1:]:
            if abs(x - other_x) < PAD and abs(y - other_y) < PAD:
                raise SystemExit(f"pads {net} {x} {y} and {other_net} {other_x} {other_y} overlap")


def main():
    parser = argparse.ArgumentParser(description="Prints the [power] table of signoff/veq_top.toml, or the pads.")
    parser.add_argument("--pads", action="store_true")
    arguments = parser.parse_args()
    found = pads()
    check(found)
    if arguments.pads:
        for net, x, y in found:
            print(f"{net} {x:.3f} {y:.3f}")
        return
    print("[power]")
    for net in ("VDD", "VSS"):
        points = [(x, y + step * POINT_PITCH) for pad_net, x, y in found if pad_net == net for step in (-1, 0, 1)]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 6):
            print("  " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[start:start + 6]) + ",")
        print("]")
    print("sources.VDD_SNS = [")
    print("  " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in SENSE_POINTS) + ",")
    print("]")


if __name__ == "__main__":
    main()
