"""Global-route overflow over a placement picture.

Reads the router's congestion report (the bounding box and overflow of each congested
gcell), marks each one red on a grid of 2 um pixels over the die, and lays the marks over
the stage's placement picture, scaled to the same grid. Uses ImageMagick's convert.

    python3 flow/congestion_image.py REPORT PLACE_PNG DIE_WIDTH_UM DIE_HEIGHT_UM OUT_PNG
"""
import re
import subprocess
import sys
import tempfile


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    report, place, die_width, die_height, out = sys.argv[1:]
    pixel = 2.0
    width = int(float(die_width) / pixel) + 1
    height = int(float(die_height) / pixel) + 1
    grid = [[0] * width for _ in range(height)]
    pattern = re.compile(r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)")
    marks = 0
    with open(report) as handle:
        for match in pattern.finditer(handle.read()):
            overflow, x, y = match.groups()
            column, row = int(float(x) / pixel), int(float(y) / pixel)
            if 0 <= column < width and 0 <= row < height:
                grid[height - 1 - row][column] += int(overflow)
                marks += 1
    if not marks:
        sys.exit("congestion_image: no congested gcell read from %s" % report)
    with tempfile.TemporaryDirectory() as folder:
        marks_image = folder + "/marks.ppm"
        with open(marks_image, "w") as handle:
            handle.write("P3\n%d %d\n255\n" % (width, height))
            for line in grid:
                handle.write(" ".join("255 0 0" if value else "0 0 0" for value in line) + "\n")
        subprocess.run(["convert", place, "-resize", "%dx%d!" % (width, height), marks_image,
                        "-compose", "lighten", "-composite", out], check=True)
    print("congestion_image: %d congested gcells on %s" % (marks, out))


main()
