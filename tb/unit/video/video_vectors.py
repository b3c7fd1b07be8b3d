#!/usr/bin/env python3
"""Stimulus, reference results and checks for the video unit testbenches.

The pyramid reference follows the smoothing formula of the specification
directly (2-D kernel, reflect-101 indices), and the forwarder reference
builds the output from the timing rules of the video port.
"""

import json
import random
import sys

KERNEL = [1, 4, 6, 4, 1]
MARKER = 0x1FFFFF
BUFFER_BASE = [0x000000, 0x080000, 0x100000]
LEVEL_OFFSET = [0, 341600, 427200]
LEVEL_PITCH = [427, 214, 107]
BUFFER_WORDS = 448600
SYNC_WORD = 0xA5C
CAMERA = 1


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


# sensor stimulus

class Stim:
    """Items for the testbench player, and the same cycles for the references."""

    def __init__(self):
        self.items = []
        self.cycles = []
        self.tags = []
        self.descriptors = []

    def cycle(self, fv, lv, d, rst=1, ready=1):
        self.items.append((0, (rst << 15) | (ready << 14) | (fv << 13) | (lv << 12) | (d & 0xFFF)))
        self.cycles.append((rst, ready, fv, lv, d & 0xFFF))

    def idle(self, count, rst=1, ready=1, rng=None):
        for _ in range(count):
            self.cycle(0, 0, rng.randrange(4096) if rng else 0, rst, ready)

    def tag(self, width, height, buffer=0):
        self.items.append((1, (buffer << 21) | (height << 11) | width))
        self.tags.append((len(self.cycles), width, height, buffer))

    def descriptor(self, frame, flags, count, live, late, half):
        value = frame | (flags << 12) | (count << 16) | (live << 26) | (late << 35) | (half << 47)
        self.items.append((2, value))
        self.descriptors.append((len(self.cycles), dict(frame=frame, flags=flags, count=count,
                                                        live=live, late=late, half=half)))

    def write(self, path):
        with open(path, "w") as out:
            for kind, value in self.items:
                out.write("%x %x\n" % (kind, value))


def send_frame(stim, rng, image, width, height, buffer=0, hblank=20, fvlv=16, lvfv=3,
               vblank=200, lengths=None, fv_cut=None, ready_low=None, tag_delay=6,
               descriptor=None):
    """One sensor frame. lengths overrides the pixels of each line, fv_cut is
    (line, pixel) where FV falls while LV stays high, ready_low is
    (line, cycles) with the FIFO refusing writes from the start of that line."""
    if lengths is None:
        lengths = [width] * height
    ready_left = 0

    def tick(fv, lv, d):
        nonlocal ready_left
        ready = 0 if ready_left > 0 else 1
        if ready_left > 0:
            ready_left -= 1
        stim.cycle(fv, lv, d, 1, ready)

    for i in range(fvlv):
        if i == tag_delay:
            stim.tag(width, height, buffer)
        if descriptor is not None and i == descriptor[0]:
            stim.descriptor(**descriptor[1])
        tick(1, 0, rng.randrange(4096))
    for y, length in enumerate(lengths):
        if ready_low is not None and ready_low[0] == y:
            ready_left = ready_low[1]
        for x in range(length):
            if fv_cut is not None and fv_cut == (y, x):
                for rest in range(x, length):
                    tick(0, 1, rng.randrange(4096))
                stim.idle(vblank, rng=rng)
                return
            pixel = image[y][x] if (y < height and x < width and image) else rng.randrange(4096)
            tick(1, 1, pixel)
        last = y == len(lengths) - 1
        for _ in range(lvfv if last else hblank):
            tick(1, 0, rng.randrange(4096))
    stim.idle(vblank, rng=rng)


def random_image(rng, width, height):
    return [[rng.randrange(4096) for _ in range(width)] for _ in range(height)]


def pattern_image(kind, width, height):
    if kind == "checker":
        return [[4095 if (x + y) % 2 else 0 for x in range(width)] for y in range(height)]
    if kind == "full":
        return [[4095] * width for _ in range(height)]
    if kind == "ramp":
        return [[(x * 64 + y * 37) % 4096 for x in range(width)] for y in range(height)]
    if kind == "impulse":
        return [[4095 if (x % 7 == 0 and y % 5 == 0) else 0 for x in range(width)] for y in range(height)]
    raise ValueError(kind)


# pyramid reference

def mirror(a, n):
    if a < 0:
        a = -a
    elif a >= n:
        a = 2 * n - 2 - a
    return min(max(a, 0), n - 1)


def reduce_level(image, width, height):
    out_w, out_h = width // 2, height // 2
    out = []
    for y in range(out_h):
        rows = [(KERNEL[i + 2], image[mirror(2 * y + i, height)]) for i in range(-2, 3)]
        line = []
        for x in range(out_w):
            columns = [(KERNEL[j + 2], mirror(2 * x + j, width)) for j in range(-2, 3)]
            total = 0
            for weight_row, row in rows:
                for weight_col, column in columns:
                    total += weight_row * weight_col * row[column]
            line.append((total + 128) >> 8)
        out.append(line)
    return out


def pack_level(image, width, height, buffer, level):
    words = []
    base = BUFFER_BASE[buffer] + LEVEL_OFFSET[level]
    for y in range(height):
        row = image[y]
        for k in range((width + 2) // 3):
            word = 0
            for p in range(3):
                x = 3 * k + p
                if x < width:
                    word |= row[x] << (12 * p)
            words.append((base + y * LEVEL_PITCH[level] + k, word))
    return words


def pyramid_words(image, width, height, buffer):
    level1 = reduce_level(image, width, height)
    level2 = reduce_level(level1, width // 2, height // 2)
    return [pack_level(image, width, height, buffer, 0),
            pack_level(level1, width // 2, height // 2, buffer, 1),
            pack_level(level2, width // 4, height // 4, buffer, 2)]


# pyramid suite

def pyramid_suite(full):
    rng = random.Random(2026)
    stim = Stim()
    frames = []

    def frame(name, width, height, buffer, image=None, capture_error=0, marker_error=None,
              expect_reset=False, **options):
        if image is None:
            image = random_image(rng, width, height)
        send_frame(stim, rng, image, width, height, buffer, **options)
        frames.append(dict(name=name, width=width, height=height, buffer=buffer,
                           image=image if not (capture_error or marker_error) else None,
                           capture_error=capture_error,
                           marker_error=capture_error if marker_error is None else marker_error,
                           reset=expect_reset))

    # reset release inside a running frame, which is skipped
    stim.idle(10, rst=0)
    for i in range(300):
        stim.cycle(1, 1 if 20 <= i % 90 < 84 else 0, rng.randrange(4096))
    stim.idle(100, rng=rng)

    frame("random 64x64", 64, 64, 0)
    frame("checker 68x68", 68, 68, 1, pattern_image("checker", 68, 68))
    frame("ramp 96x64", 96, 64, 2, pattern_image("ramp", 96, 64))
    frame("short frame", 64, 64, 0, capture_error=1, lengths=[64] * 40)
    frame("full scale 64x72", 64, 72, 0, pattern_image("full", 64, 72))
    frame("long line", 64, 64, 1, capture_error=1, lengths=[64] * 10 + [70] + [64] * 53)
    frame("impulses 100x64", 100, 64, 1, pattern_image("impulse", 100, 64))
    frame("fv falls inside a line", 64, 64, 2, capture_error=1, fv_cut=(30, 20))
    frame("fv falls after a full last line", 64, 64, 1, capture_error=1, lengths=[64] * 63 + [70],
          fv_cut=(63, 64))
    frame("short line", 64, 64, 2, capture_error=1, lengths=[64] * 5 + [60] + [64] * 58)
    frame("extra line", 64, 64, 0, capture_error=1, lengths=[64] * 65)
    frame("fifo full", 64, 64, 1, marker_error=1, ready_low=(20, 40))
    frame("recovery 64x64", 64, 64, 2)
    frame("tight blanking", 64, 64, 0, hblank=4, vblank=2 * 68)
    frame("after tight blanking", 64, 64, 1, hblank=4)
    frame("blanking too short for the bottom rows", 64, 64, 2, marker_error=1, vblank=20)
    for width in (64, 68, 72, 76):
        frame("%dx64, one cycle of line blanking" % width, width, 64, width % 3, hblank=1,
              vblank=3 * (width + 1))

    # reset in the middle of a frame, then a frame starting right after release
    image = random_image(rng, 64, 64)
    stim.tag(64, 64, 2)
    for i in range(16):
        stim.cycle(1, 0, 0)
    for y in range(20):
        for x in range(64):
            stim.cycle(1, 1, image[y][x])
        for _ in range(20):
            stim.cycle(1, 0, 0)
    frames.append(dict(name="reset inside a frame", width=64, height=64, buffer=2, image=None,
                       capture_error=0, marker_error=0, reset=True))
    stim.idle(30, rst=0)
    stim.idle(1)
    frame("frame right after reset", 64, 64, 0)

    frame("320x240", 320, 240, 1, vblank=2 * 340)
    if full:
        frame("full size 1280x800", 1280, 800, 2, hblank=376, vblank=5 * 1656)
    stim.idle(3000)
    return stim, frames


def sweep_suite():
    """Every width from 64 to 256 and a few wide ones, with one cycle of line
    blanking and two lines of vertical blanking. Only the word counts and the
    markers are checked, which is enough to show that no word is lost."""
    rng = random.Random(3)
    stim = Stim()
    frames = []
    stim.idle(10, rst=0)
    stim.idle(20)
    widths = list(range(64, 260, 4)) + [640, 1276, 1280]
    for index, width in enumerate(widths):
        height = 64 + 4 * (index % 5)
        send_frame(stim, rng, random_image(rng, width, height), width, height, index % 3,
                   hblank=1, vblank=2 * (width + 1) - 16)
        frames.append(dict(name="sweep %dx%d" % (width, height), width=width, height=height,
                           buffer=index % 3, image=None, counts=True, capture_error=0,
                           marker_error=0, reset=False))
    stim.idle(4000)
    return stim, frames


def pyramid_generate(folder, set_name):
    stim, frames = sweep_suite() if set_name == "sweep" else pyramid_suite(set_name == "full")
    prefix = folder + "/pyramid" + ("" if set_name == "short" else "_" + set_name)
    stim.write(prefix + "_stim.txt")
    expected = []
    for frame in frames:
        entry = dict(frame)
        if frame.get("counts"):
            w, h = frame["width"], frame["height"]
            entry["counts"] = [((w >> level) + 2) // 3 * (h >> level) for level in range(3)]
        elif frame["image"] is not None:
            entry["levels"] = pyramid_words(frame["image"], frame["width"], frame["height"], frame["buffer"])
        entry.pop("image")
        expected.append(entry)
    with open(prefix + "_expect.json", "w") as out:
        json.dump(expected, out)
    print("pyramid: %d frames, %d stimulus items" % (len(frames), len(stim.items)))


def level_of(address, buffer):
    offset = address - BUFFER_BASE[buffer]
    if offset < 0 or offset >= BUFFER_WORDS:
        return None
    return 2 if offset >= LEVEL_OFFSET[2] else 1 if offset >= LEVEL_OFFSET[1] else 0


def pyramid_check(expect_path, dump_path):
    with open(expect_path) as source:
        frames = json.load(source)
    with open(dump_path) as source:
        lines = source.read().split("\n")
    if "END" not in [line.split(" ")[0] for line in lines]:
        fail("the dump has no END line, the simulation did not finish")

    groups, ends, end_cycles, starts, line_lists = [], [], [], 0, []
    current = []
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        fields = line.split()
        tag = fields[0]
        if tag == "W":
            try:
                address, data = int(fields[1], 16), int(fields[2], 16)
            except ValueError:
                fail("line %d: unknown value in a FIFO entry: %s" % (number, line))
            if address == MARKER:
                groups.append((current, data, int(fields[3]) if len(fields) > 3 else None))
                current = []
            else:
                current.append((address, data))
        elif tag == "R":
            groups.append((current, None, None))
            current = []
        elif tag == "E":
            ends.append(int(fields[1]))
            end_cycles.append(int(fields[2]) if len(fields) > 2 else None)
        elif tag == "S":
            starts += 1
            line_lists.append([])
        elif tag == "L":
            if not line_lists:
                fail("line %d: line start before any frame start" % number)
            line_lists[-1].append(int(fields[1]))
        elif tag == "X":
            fail("unknown value on a control output at cycle %s" % fields[1])
        elif tag == "END":
            break
        else:
            fail("line %d: cannot parse %r" % (number, line))
    if current:
        fail("%d FIFO entries after the last marker" % len(current))

    if starts != len(frames):
        fail("%d frame starts, expected %d" % (starts, len(frames)))
    if len(groups) != len(frames):
        fail("%d markers or resets, expected %d frames" % (len(groups), len(frames)))
    expected_ends = [f["capture_error"] for f in frames if not f["reset"]]
    if ends != expected_ends:
        fail("frame errors at frame end %s, expected %s" % (ends, expected_ends))

    words = 0
    end_cycles = iter(end_cycles)
    for index, (frame, (entries, marker, marker_cycle), lines_seen) in enumerate(zip(frames, groups, line_lists)):
        end_cycle = None if frame["reset"] else next(end_cycles)
        name = "frame %d (%s)" % (index, frame["name"])
        if frame["reset"]:
            if marker is not None:
                fail("%s: a marker was written although reset cut the frame" % name)
            print("pyramid: %s cut by reset, no marker" % name)
            continue
        if marker is None:
            fail("%s: no marker" % name)
        if marker != frame["marker_error"]:
            fail("%s: marker data %x, expected %x" % (name, marker, frame["marker_error"]))
        for address, _ in entries:
            if level_of(address, frame["buffer"]) is None:
                fail("%s: word at %06x lies outside buffer %d" % (name, address, frame["buffer"]))
        if frame["marker_error"]:
            print("pyramid: %s flagged with an error, %d words before its marker" % (name, len(entries)))
            continue
        if lines_seen != list(range(frame["height"])):
            fail("%s: line starts %s" % (name, lines_seen[:8]))
        if "counts" in frame:
            got = [sum(1 for entry in entries if level_of(entry[0], frame["buffer"]) == level)
                   for level in range(3)]
            if got != frame["counts"]:
                fail("%s: %s words per level, expected %s" % (name, got, frame["counts"]))
            words += sum(got)
            continue
        for level in range(3):
            got = [entry for entry in entries if level_of(entry[0], frame["buffer"]) == level]
            want = [tuple(entry) for entry in frame["levels"][level]]
            if got != want:
                for position, (a, b) in enumerate(zip(got, want)):
                    if a != b:
                        fail("%s: level %d word %d is %06x %09x, expected %06x %09x"
                             % (name, level, position, a[0], a[1], b[0], b[1]))
                fail("%s: level %d has %d words, expected %d" % (name, level, len(got), len(want)))
            words += len(want)
        delay = "" if end_cycle is None or marker_cycle is None else \
            ", marker %d cycles after the frame end" % (marker_cycle - end_cycle)
        print("pyramid: %s matches, %d+%d+%d words%s"
              % (name, len(frame["levels"][0]), len(frame["levels"][1]), len(frame["levels"][2]), delay))
    print("pyramid: PASS, %d frames, %d words checked" % (len(frames), words))


# forwarder reference

def forwarder_model(stim, records):
    cycles = stim.cycles
    count = len(cycles)
    out = [[0, 0, 0, 0, 0] for _ in range(count)]  # block_end, block_start, fv, lv, d
    rst = [c[0] for c in cycles]

    # first cycle of the reset-free run that holds each cycle
    epoch = [None] * count
    first = None
    for t in range(count):
        if rst[t]:
            if first is None:
                first = t
            epoch[t] = first
        else:
            first = None

    def tag_width(t):
        width = 64
        for index, w, _, _ in stim.tags:
            if index <= t:
                width = w
        return width

    # forwarded frames: FV runs whose rising edge follows a low sample taken after reset
    frames = []
    t = 1
    while t < count:
        if cycles[t][2] and not cycles[t - 1][2] and epoch[t - 1] is not None and epoch[t] == epoch[t - 1]:
            start = t
            end = t
            while end < count and cycles[end][2] and epoch[end] == epoch[start]:
                end += 1
            frames.append((start, end))
            t = end
        t += 1

    # video, six register stages from the pins
    for start, end in frames:
        for sample in range(start, end):
            t = sample + 5
            if t < count and all(rst[sample:t + 1]):
                _, _, fv, lv, d = cycles[sample]
                out[t][2:] = [1, lv, d]

    toggle_events = [index for index, _ in stim.descriptors]
    last_frame, last_late, taken = 0xFFE, 0, 0
    last_epoch = None
    for number, (start, end) in enumerate(frames):
        k0 = end + 5
        if end >= count or epoch[end] != epoch[start] or k0 >= count or not all(rst[end:k0 + 1]):
            continue
        if epoch[start] != last_epoch:
            last_frame, last_late, taken = 0xFFE, 0, 0
            last_epoch = epoch[start]
        # the descriptor is taken one cycle before the header line starts, or at
        # the FV fall when the next frame cuts the block at once
        cut = k0 + 64
        if number + 1 < len(frames) and epoch[frames[number + 1][0]] == epoch[start]:
            cut = min(cut, frames[number + 1][0] + 4)
        k_take = k0 if cut <= k0 else k0 + 31
        if k_take > k0 and cut <= k_take:
            last_frame, last_late = last_frame, last_late
            for t in range(k0, min(cut, count)):
                if rst[t]:
                    out[t][2] = 1
            continue
        toggle = sum(1 for index in toggle_events if index <= k_take) % 2
        available = toggle != taken
        taken = toggle
        if available:
            descriptor = [d for index, d in stim.descriptors if index <= k_take][-1]
            header = dict(descriptor)
        else:
            header = dict(frame=(last_frame + 1) % 4096, flags=2, count=0, live=0, late=last_late,
                          half=0)
        last_frame, last_late = header["frame"], header["late"]
        width = tag_width(k0)
        total = 8 * header["count"]
        lines = 1 + (total + width - 1) // width
        timeline = {}
        line_start = k0 + 32
        for line in range(lines):
            for column in range(width):
                if line == 0:
                    words = [SYNC_WORD, CAMERA, header["frame"], header["flags"], header["count"],
                             header["live"], header["late"]]
                    word = words[column] if column < len(words) else 0
                else:
                    index = (line - 1) * width + column
                    if index < total:
                        record = records[header["half"] * 512 + index // 8]
                        word = (record >> (12 * (index % 8))) & 0xFFF
                    else:
                        word = 0
                timeline[line_start + column] = word
            line_end = line_start + width
            line_start = line_end + 32
        fv_end = line_end + 32
        cut = fv_end
        if number + 1 < len(frames) and epoch[frames[number + 1][0]] == epoch[start]:
            cut = min(cut, frames[number + 1][0] + 4)
        for t in range(k0, min(cut, count)):
            if not rst[t]:
                cut = t
                break
            out[t][2] = 1
            out[t][3] = 1 if t in timeline else 0
            out[t][4] = timeline.get(t, 0)
        if available:
            out[k_take][1] = 1
            pulse = max(cut + 1, k_take + 8)
            if pulse < count and all(rst[k0:pulse + 1]):
                out[pulse][0] = 1
    return out


def forwarder_suite():
    rng = random.Random(80)
    stim = Stim()
    stim.idle(10, rst=0)

    # reset released inside a running frame, which is not forwarded
    for i in range(400):
        stim.cycle(1, 1 if 16 <= i % 84 < 80 else 0, rng.randrange(4096))
    stim.idle(150, rng=rng)

    def desc(frame, flags, count, live, late, half):
        return (10, dict(frame=frame, flags=flags, count=count, live=live, late=late, half=half))

    def frame(width, height, descriptor=None, **options):
        send_frame(stim, rng, random_image(rng, width, height), width, height, descriptor=descriptor, **options)

    frame(64, 64, desc(7, 0, 5, 100, 3, 0), vblank=400)
    frame(68, 64, desc(8, 1, 12, 12, 3, 1), vblank=400)
    frame(96, 64, None, vblank=400)
    frame(100, 64, desc(10, 4, 30, 200, 4, 0), vblank=600)
    frame(64, 64, desc(11, 8, 0, 0, 4, 1), vblank=400)
    frame(64, 64, desc(12, 0, 40, 40, 4, 1), vblank=300)
    frame(64, 64, desc(13, 0, 6, 6, 4, 0), vblank=1)
    frame(64, 64, None, vblank=400)
    frame(64, 64, desc(14, 0, 3, 3, 4, 0), fv_cut=(40, 30), vblank=400)
    frame(1280, 64, desc(15, 0, 384, 384, 5, 1), hblank=376, vblank=6 * 1656)
    frame(96, 64, desc(16, 2, 20, 20, 6, 0), vblank=200)

    # reset inside a block, then a frame that is already high at release
    stim.descriptor(17, 0, 8, 8, 6, 1)
    stim.idle(40, rst=0)
    for i in range(200):
        stim.cycle(1, 1 if 16 <= i % 84 < 80 else 0, rng.randrange(4096))
    stim.idle(100, rng=rng)
    frame(64, 64, desc(18, 0, 9, 9, 0, 1), vblank=400)

    # reset again, with FV rising in the first cycle after release
    stim.idle(20, rst=0)
    stim.idle(1)
    frame(64, 64, None, vblank=400)
    return stim


def forwarder_generate(folder):
    stim = forwarder_suite()
    rng = random.Random(96)
    records = [rng.randrange(1 << 75) for _ in range(1024)]
    stim.write(folder + "/forwarder_stim.txt")
    with open(folder + "/forwarder_records.hex", "w") as out:
        for record in records:
            out.write("%024x\n" % record)
    expected = forwarder_model(stim, records)
    with open(folder + "/forwarder_expect.txt", "w") as out:
        for be, bs, fv, lv, d in expected:
            out.write("%04x\n" % ((be << 15) | (bs << 14) | (fv << 13) | (lv << 12) | d))
    blocks = sum(1 for row in expected if row[1])
    print("forwarder: %d cycles, %d descriptors taken" % (len(expected), blocks))


def forwarder_check(folder, dump_path):
    with open(folder + "/forwarder_expect.txt") as source:
        expected = source.read().split()
    with open(dump_path) as source:
        got = source.read().split("\n")
    if not any(line.startswith("END") for line in got):
        fail("the dump has no END line, the simulation did not finish")
    got = [line for line in got if line and not line.startswith("END")]
    if len(got) != len(expected):
        fail("%d cycles dumped, expected %d" % (len(got), len(expected)))

    names = ["block_end", "block_start", "fv", "lv"]
    counts = dict(words=0, frames=0, blocks=0, ends=0)
    previous_fv = 0
    for t, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            try:
                va = int(a, 16)
            except ValueError:
                fail("cycle %d: unknown value on the outputs: %s" % (t, a))
            vb = int(b, 16)
            fields = []
            for bit, name in zip([15, 14, 13, 12], names):
                if (va >> bit) & 1 != (vb >> bit) & 1:
                    fields.append("%s %d, expected %d" % (name, (va >> bit) & 1, (vb >> bit) & 1))
            if (va & 0xFFF) != (vb & 0xFFF):
                fields.append("d %03x, expected %03x" % (va & 0xFFF, vb & 0xFFF))
            fail("cycle %d: %s" % (t, "; ".join(fields)))
        value = int(b, 16)
        if (value >> 12) & 1:
            counts["words"] += 1
        fv = (value >> 13) & 1
        if fv and not previous_fv:
            counts["frames"] += 1
        previous_fv = fv
        counts["blocks"] += (value >> 14) & 1
        counts["ends"] += (value >> 15) & 1
    print("forwarder: PASS, %d cycles, %d FV periods, %d LV words, %d block starts, %d block ends"
          % (len(expected), counts["frames"], counts["words"], counts["blocks"], counts["ends"]))


def main():
    if len(sys.argv) < 3:
        fail("usage: video_vectors.py pyramid-gen FOLDER [short|full|sweep] | pyramid-check EXPECT DUMP | forwarder-gen FOLDER | forwarder-check FOLDER DUMP")
    command, folder = sys.argv[1], sys.argv[2]
    if command == "pyramid-gen":
        pyramid_generate(folder, sys.argv[3] if len(sys.argv) > 3 else "short")
    elif command == "pyramid-check":
        pyramid_check(folder, sys.argv[3])
    elif command == "forwarder-gen":
        forwarder_generate(folder)
    elif command == "forwarder-check":
        forwarder_check(folder, sys.argv[3])
    else:
        fail("unknown command " + command)


if __name__ == "__main__":
    main()
