#!/usr/bin/env python3
"""Corner detector test vectors"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import corner_ref  # noqa: E402


def roi_word(hpt=0, hpb=0, wpl=0, wpr=0):
    return (wpr << 24) | (wpl << 16) | (hpb << 8) | hpt


# ----------------------------------------------------------------------
# scenes

def flat(width, height, value=1000):
    return np.full((height, width), value, dtype=np.int64)


def shapes(width, height, rng):
    image = flat(width, height, 300)
    for _ in range(max(4, width * height // 700)):
        w = int(rng.integers(4, 20))
        h = int(rng.integers(4, 20))
        x = int(rng.integers(0, width - 2))
        y = int(rng.integers(0, height - 2))
        image[y:y + h, x:x + w] = int(rng.integers(0, 4096))
    return image


def noise(width, height, rng, low=0, high=4096, smooth=0):
    image = rng.integers(low, high, size=(height, width)).astype(np.int64)
    for _ in range(smooth):
        padded = np.pad(image, 1, mode="edge")
        image = (padded[:-2, 1:-1] + padded[2:, 1:-1] + padded[1:-1, :-2] + padded[1:-1, 2:]
                 + 4 * padded[1:-1, 1:-1]) // 8
    return image


def ties(width, height):
    # Mirror images flip the sign of a gradient, and the floor shifts break
    # that symmetry, so ties come from point symmetry and from the coarse R
    # of low-contrast areas.
    image = flat(width, height, 500)
    image[10, 10] = 3500
    image[10, 40] = 3500
    image[8, 56] = 3500
    image[9, 57] = 3500
    image[8, 73] = 3500
    image[9, 72] = 3500
    for x0 in (5, 18):
        image[40:46, x0:x0 + 6] = 2500
    for x0 in (66, 78):
        image[40:46, x0:x0 + 6] = 2500
    image[52:60, 36:44] = 0
    image[55:57, 39:41] = 4095
    image[20:34, 20:50] = noise(30, 14, np.random.default_rng(7), 500, 650)
    return image


def border(width, height):
    # square corners on the candidate border and one pixel outside it
    image = flat(width, height, 200)
    image[3:10, 3:10] = 3800
    image[height - 10:height - 3, width - 10:width - 3] = 3800
    image[height - 10:height - 3, 3:10] = 3000
    image[3:10, width - 10:width - 3] = 3000
    image[2:9, 30:37] = 3800
    image[height - 9:height - 2, 30:37] = 3800
    image[25:32, width - 9:width - 2] = 3800
    image[25:32, 2:9] = 3800
    return image


def extremes(width, height):
    # 0 and 4095 patterns that reach the largest gradients and tensor sums
    yy, xx = np.mgrid[0:height, 0:width]
    checkers = ((xx // 2 + yy // 2) % 2) * 4095
    stripes = ((xx // 2) % 2) * 4095
    crosses = np.maximum((xx // 2) % 2, (yy // 2) % 2) * 4095
    band = np.minimum(xx * 3 // width, 2)
    return np.where(band == 0, checkers, np.where(band == 1, stripes, crosses)).astype(np.int64)


def edges(width, height):
    image = flat(width, height, 400)
    image[:, width // 2:] = 3000
    image[height // 3:, :] += 200
    return image


# ----------------------------------------------------------------------
# cases

def frame(image, roi=0, threshold=4096, hblank=8, fvlv=20, tag_delay=6, reset_line=-1):
    return dict(image=image, roi=roi, threshold=threshold, hblank=hblank, fvlv=fvlv,
                tag_delay=tag_delay, reset_line=reset_line)


def cases():
    rng = np.random.default_rng(20261220)
    return {
        "basic": [
            frame(shapes(128, 96, rng)),
            frame(ties(96, 64), threshold=0),
            frame(border(80, 64), threshold=0),
            frame(noise(100, 68, rng), hblank=1),
            frame(extremes(64, 64), threshold=0, hblank=3),
            frame(noise(96, 64, rng, smooth=2), threshold=1000, fvlv=16, tag_delay=15),
            frame(noise(96, 64, rng, 1000, 1150), threshold=0),
            frame(noise(128, 64, rng, 2000, 2250), threshold=0, hblank=2),
        ],
        "region": [
            frame(noise(160, 120, rng, smooth=1), roi=roi_word(20, 30, 15, 25), threshold=500),
            frame(noise(64, 720, rng, smooth=1), roi=roi_word(70, 10), threshold=500, hblank=4),
            frame(noise(96, 64, rng), roi=roi_word(hpt=100)),
            frame(noise(96, 64, rng), roi=roi_word(wpl=50, wpr=50), threshold=0),
            frame(noise(96, 64, rng), roi=roi_word(hpt=0, hpb=127, wpl=0, wpr=110), threshold=0),
            frame(noise(80, 64, rng), roi=roi_word(5, 5, 5, 5), threshold=0),
            frame(noise(100, 100, rng), roi=roi_word(33, 33, 41, 7), threshold=100),
        ],
        "wide": [
            frame(noise(1280, 64, rng, smooth=1), roi=roi_word(wpl=3, wpr=2), threshold=300, hblank=2),
            frame(noise(1280, 64, rng), threshold=0, hblank=40),
        ],
        "sequence": [
            frame(noise(64, 64, rng)),
            frame(shapes(128, 80, rng), threshold=0, fvlv=40, tag_delay=39),
            frame(noise(80, 72, rng), reset_line=30),
            frame(noise(100, 64, rng), fvlv=16, tag_delay=1),
            frame(noise(100, 64, rng), threshold=0, hblank=1),
            frame(noise(96, 64, rng, smooth=1), threshold=0, hblank=0),
            frame(noise(100, 64, rng), threshold=(1 << 31) + 5),
            frame(noise(100, 64, rng), threshold=(1 << 26) - 1),
            frame(flat(64, 64), threshold=0),
            frame(edges(72, 64), threshold=0),
            frame(noise(68, 68, rng, smooth=1), threshold=0, reset_line=0),
            frame(noise(68, 68, rng, smooth=1), threshold=0),
        ],
    }


def write_case(folder, frames):
    # frames.txt has the frame count, then per frame: width height roi
    # threshold half hblank fvlv tag_delay reset_line candidates.
    # pixels.hex holds the frames in raster order and expect.hex every cell
    # entry of every frame, best then second, one hexadecimal value a line.
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "frames.txt"), "w") as frames_file, \
            open(os.path.join(folder, "pixels.hex"), "w") as pixels_file, \
            open(os.path.join(folder, "expect.hex"), "w") as expect_file:
        frames_file.write(f"{len(frames)}\n")
        for index, settings in enumerate(frames):
            image = settings["image"]
            height, width = image.shape
            entries = corner_ref.candidate_table(image, settings["roi"], settings["threshold"])
            found = sum(1 for entry in entries if entry >> 10)
            frames_file.write(f"{width} {height} {settings['roi']} {settings['threshold']} {index % 2} "
                              f"{settings['hblank']} {settings['fvlv']} {settings['tag_delay']} "
                              f"{settings['reset_line']} {found}\n")
            pixels_file.write("".join(f"{int(p):03x}\n" for p in image.flatten()))
            expect_file.write("".join(f"{entry:03x}\n" for entry in entries))


def check_reference():
    # the banded region example of the thesis, section 4.1.5
    top, bottom, _, _ = corner_ref.region_bounds(1280, 720, roi_word(70, 10))
    assert (top, bottom) == (504, 648), (top, bottom)
    # a lone bright square has its strongest response at its four corners
    image = flat(64, 64, 0)
    image[20:30, 20:30] = 4000
    found = {(x, y) for x, y, _ in corner_ref.candidates(image, 0, 4096)}
    assert found == {(20, 20), (29, 20), (20, 29), (29, 29)}, sorted(found)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: corner_cases.py OUTPUT_FOLDER")
    check_reference()
    print("corner_cases: reference checks passed")
    for name, frames in cases().items():
        write_case(os.path.join(sys.argv[1], name), frames)
        print(f"corner_cases: wrote {name} ({len(frames)} frames)")


if __name__ == "__main__":
    main()
