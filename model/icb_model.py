#!/usr/bin/env python3
# icb_engine reference model

import os
import re
import signal
import sys
from collections import deque

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
ENGINE_RTL = os.path.join(ROOT, "rtl", "icb_engine.sv")
CASES = os.path.join(ROOT, "tests", "cases")

WIDTH = 32
LINES = 64
BEATS = 1024
ROWS = 32
COLS = 16
CELLS = 512
RECORD_WORDS = 648

TILE_ORIGINS = ((2, 8), (14, 8), (2, 40), (14, 40))
LAGS = range(-2, 3)

H = (
    (0, 128, 0, 0),
    (-4, 127, 5, 0),
    (-6, 123, 12, -1),
    (-8, 118, 20, -2),
    (-9, 111, 29, -3),
    (-9, 102, 39, -4),
    (-9, 93, 50, -6),
    (-9, 83, 61, -7),
    (-8, 72, 72, -8),
    (-7, 61, 83, -9),
    (-6, 50, 93, -9),
    (-4, 39, 102, -9),
    (-3, 29, 111, -9),
    (-2, 20, 118, -8),
    (-1, 12, 123, -6),
    (0, 5, 127, -4),
)

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

T_R = 2176
DEFAULT_LANES = 4
DEFAULT_CFG = (1024, 0, 1)


# Number helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def rounded_mean(total, count):
    magnitude = (2 * abs(total) + count) // (2 * count)
    return -magnitude if total < 0 else magnitude


def wd(a, b):
    return ((b - a + 2048) & 4095) - 2048


# Beats and pixels

def beats_to_pixels(beats):
    """Return pixels[y][x] = (I, Q) of a patch given as 1024 beats."""
    if len(beats) != BEATS:
        raise ValueError("a patch has %d beats, not %d" % (BEATS, len(beats)))
    pixels = [[None] * WIDTH for _ in range(LINES)]
    for number, word in enumerate(beats):
        y, pair = divmod(number, 16)
        pixels[y][2 * pair] = (signed(word, 16), signed(word >> 16, 16))
        pixels[y][2 * pair + 1] = (signed(word >> 32, 16), signed(word >> 48, 16))
    return pixels


def pixels_to_beats(pixels):
    """Return the 1024 beats of pixels[y][x] = (I, Q)."""
    beats = []
    for y in range(LINES):
        for pair in range(16):
            word = 0
            for half in range(2):
                i, q = pixels[y][2 * pair + half]
                if not (-32768 <= i <= 32767 and -32768 <= q <= 32767):
                    raise ValueError("pixel (%d, %d) out of 16 bits" % (2 * pair + half, y))
                word |= ((i & 0xFFFF) | (q & 0xFFFF) << 16) << (32 * half)
            beats.append(word)
    return beats


def as_pixels(patch):
    if len(patch) == BEATS and isinstance(patch[0], int):
        return beats_to_pixels(patch)
    if len(patch) == LINES and len(patch[0]) == WIDTH:
        return patch
    raise ValueError("patch is neither 1024 beats nor 64 lines of 32 pixels")


# Correlator

def corr_cycles(lanes):
    return 13 + 320 * -(-80 // lanes) + 96


def subpixel_fit(mm, m0, mp):
    """Return the fraction (1/16 pixel) from three magnitudes around a peak."""
    den = 2 * m0 - mm - mp
    num = mp - mm
    if den < 1:
        raise ValueError("fit denominator %d below 1" % den)
    fraction = (16 * abs(num) + den) // (2 * den)
    return -fraction if num < 0 else fraction


def correlate(a_patch, b_patch, fit=1):
    """Correlate the four tiles and return the patch offset.

    Lag tables are indexed [dy + 2][dx + 2]. Keys: tiles (list of dicts with
    sum_re, sum_im, m, px, py, zero, edge, fx, fy, ox, oy, used), ox, oy,
    fallback, used, edge, zero.
    """
    a = as_pixels(a_patch)
    b = as_pixels(b_patch)
    a8 = [[(i >> 8, q >> 8) for i, q in line] for line in a]
    b8 = [[(i >> 8, q >> 8) for i, q in line] for line in b]

    tiles = []
    for x0, y0 in TILE_ORIGINS:
        sum_re = [[0] * 5 for _ in LAGS]
        sum_im = [[0] * 5 for _ in LAGS]
        m = [[0] * 5 for _ in LAGS]

        # accumulate lag sums
        for dy in LAGS:
            for dx in LAGS:
                total_re = 0
                total_im = 0
                for y in range(y0, y0 + 16):
                    a_line = a8[y]
                    b_line = b8[y + dy]
                    for x in range(x0, x0 + 16):
                        ai, aq = a_line[x]
                        bi, bq = b_line[x + dx]
                        total_re += ai * bi + aq * bq
                        total_im += aq * bi - ai * bq
                cr = total_re >> 9
                ci = total_im >> 9
                sum_re[dy + 2][dx + 2] = total_re
                sum_im[dy + 2][dx + 2] = total_im
                m[dy + 2][dx + 2] = cr * cr + ci * ci

        # pick the first maximum
        px = py = -2
        best = m[0][0]
        for dy in LAGS:
            for dx in LAGS:
                if m[dy + 2][dx + 2] > best:
                    best = m[dy + 2][dx + 2]
                    px, py = dx, dy

        # fit the fraction
        fx = fy = 0
        if fit and abs(px) != 2:
            fx = subpixel_fit(m[py + 2][px + 1], best, m[py + 2][px + 3])
        if fit and abs(py) != 2:
            fy = subpixel_fit(m[py + 1][px + 2], best, m[py + 3][px + 2])

        tiles.append({
            "sum_re": sum_re, "sum_im": sum_im, "m": m,
            "px": px, "py": py, "fx": fx, "fy": fy,
            "ox": 16 * px + fx, "oy": 16 * py + fy,
            "zero": best == 0, "edge": abs(px) == 2 or abs(py) == 2,
            "used": best != 0,
        })

    # average the used tiles
    used = [tile for tile in tiles if tile["used"]]
    if used:
        ox = rounded_mean(sum(tile["ox"] for tile in used), len(used))
        oy = rounded_mean(sum(tile["oy"] for tile in used), len(used))
    else:
        ox = oy = 0

    def bits(flag):
        return sum(1 << t for t, tile in enumerate(tiles) if tile[flag])

    return {
        "tiles": tiles, "ox": ox, "oy": oy, "fallback": not used,
        "used": bits("used"), "edge": bits("edge"), "zero": bits("zero"),
    }


# Resampler

def outside(position, integer, fraction, last):
    if fraction == 0:
        return not 0 <= position + integer <= last
    return position + integer - 1 < 0 or position + integer + 2 > last


def resample(b_patch, ox, oy):
    """Interpolate B at (x + ox/16, y + oy/16).

    Keys: ix, fx, iy, fy, bh[y][x], bprime[y][x] as (I, Q), mask[y][x].
    """
    b = as_pixels(b_patch)
    ix, fx = ox >> 4, ox & 15
    iy, fy = oy >> 4, oy & 15
    range_taps = H[fx]
    azimuth_taps = H[fy]

    # filter along range
    bh = []
    for y in range(LINES):
        line = []
        for x in range(WIDTH):
            total_i = total_q = 0
            for k in range(4):
                i, q = b[y][clamp(x + ix - 1 + k, 0, WIDTH - 1)]
                total_i += range_taps[k] * i
                total_q += range_taps[k] * q
            line.append((sat16((total_i + 64) >> 7), sat16((total_q + 64) >> 7)))
        bh.append(line)

    # filter along azimuth
    bprime = []
    for y in range(LINES):
        line = []
        for x in range(WIDTH):
            total_i = total_q = 0
            for k in range(4):
                i, q = bh[clamp(y + iy - 1 + k, 0, LINES - 1)][x]
                total_i += azimuth_taps[k] * i
                total_q += azimuth_taps[k] * q
            line.append((sat16((total_i + 64) >> 7), sat16((total_q + 64) >> 7)))
        bprime.append(line)

    # mask pixels whose taps leave the patch
    mask = [[outside(x, ix, fx, WIDTH - 1) or outside(y, iy, fy, LINES - 1)
             for x in range(WIDTH)] for y in range(LINES)]

    return {"ix": ix, "fx": fx, "iy": iy, "fy": fy,
            "bh": bh, "bprime": bprime, "mask": mask}


# Interferogram

def scale_shift(sr, si):
    for shift in range(14):
        if (-(1 << 22) <= sr >> shift < (1 << 22)
                and -(1 << 22) <= si >> shift < (1 << 22)):
            return shift
    raise ValueError("cell sums %d, %d exceed 35 bits" % (sr, si))


def cordic_vector(x, y):
    """Return (M, z) of the vectoring CORDIC on scaled sums x, y."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return x, z


def coherence(magnitude, power, shift):
    numerator = (magnitude * 1244) >> 10
    denominator = power >> shift
    if denominator == 0:
        return 0
    if numerator >= denominator:
        return 255
    return (256 * numerator) // denominator


def interferogram(a_patch, bprime, pixel_mask, phase_offset=0):
    """Form the 512 cells.

    Keys (lists by cell index): sr, si, pa, pb, shift, magnitude, z, theta,
    coherence, phase (wrapped, after the offset), mask, map_word.
    """
    a = as_pixels(a_patch)
    phase_offset &= 4095
    out = {key: [] for key in ("sr", "si", "pa", "pb", "shift", "magnitude",
                               "z", "theta", "coherence", "phase", "mask",
                               "map_word")}
    for cell in range(CELLS):
        row, col = divmod(cell, COLS)

        # sum the four pixels
        sr = si = pa = pb = 0
        masked = False
        for y in (2 * row, 2 * row + 1):
            for x in (2 * col, 2 * col + 1):
                ai, aq = a[y][x]
                bi, bq = bprime[y][x]
                sr += ai * bi + aq * bq
                si += aq * bi - ai * bq
                pa += ai * ai + aq * aq
                pb += bi * bi + bq * bq
                masked = masked or bool(pixel_mask[y][x])

        # phase and coherence
        shift = scale_shift(sr, si)
        magnitude, z = cordic_vector(sr >> shift, si >> shift)
        theta = ((z + 8) >> 4) & 4095
        phase = (theta - phase_offset) & 4095

        for key, value in (("sr", sr), ("si", si), ("pa", pa), ("pb", pb),
                           ("shift", shift), ("magnitude", magnitude),
                           ("z", z), ("theta", theta),
                           ("coherence", coherence(magnitude, pa + pb, shift)),
                           ("phase", phase), ("mask", masked),
                           ("map_word", phase << 4 | int(masked) << 3)):
            out[key].append(value)
    return out


# Unwrapper

def cell_of(row, col):
    return row * COLS + col


def cut_path(first, second):
    (r1, c1), (r2, c2) = first, second
    step = 1 if c2 >= c1 else -1
    path = [cell_of(r1, c) for c in range(c1, c2 + step, step)]
    step = 1 if r2 >= r1 else -1
    path += [cell_of(r, c2) for r in range(r1 + step, r2 + step, step)]
    return path


def edge_path(row, col):
    distances = (col, COLS - 1 - col, row, ROWS - 1 - row)
    side = distances.index(min(distances))
    if side == 0:
        return [cell_of(row, c) for c in range(col, -1, -1)]
    if side == 1:
        return [cell_of(row, c) for c in range(col, COLS)]
    if side == 2:
        return [cell_of(r, col) for r in range(row, -1, -1)]
    return [cell_of(r, col) for r in range(row, ROWS)]


NEIGHBORS = ((0, 1), (1, 0), (0, -1), (-1, 0))


def unwrap(map_words, cut_cap=1024):
    """Run residues, branch cuts, sweep and fill on the 512 map words.

    Keys: residues (list of (row, col)), residue, cut, mask (flags by cell),
    cut_order (cells in write order, repeats kept), capped, cut_written,
    reports (list of (cell, k, slot, region) in report order, slot counted
    from the start of the sweep), words (phase words in report order),
    seeds, masked, t_cut, t_sweep, t_u.
    """
    phase = [(word >> 4) & 4095 for word in map_words]
    mask = [bool(word >> 3 & 1) for word in map_words]

    # find residues
    residues = []
    residue = [False] * CELLS
    for r in range(ROWS - 1):
        for c in range(COLS - 1):
            loop = (cell_of(r, c), cell_of(r, c + 1),
                    cell_of(r + 1, c + 1), cell_of(r + 1, c))
            if any(mask[cell] for cell in loop):
                continue
            total = sum(wd(phase[loop[j]], phase[loop[(j + 1) % 4]]) for j in range(4))
            if total:
                residues.append((r, c))
                residue[loop[0]] = True

    # build the cut paths with their fetch cycles
    paths = []
    for j in range(0, len(residues) - 1, 2):
        paths.append((2, cut_path(residues[j], residues[j + 1])))
    if len(residues) % 2:
        paths.append((1, edge_path(*residues[-1])))

    # write cuts up to the limit
    limit = min(cut_cap & 0x7FF, 1024)
    cut = [False] * CELLS
    cut_order = []
    capped = False
    t_cut = 0
    for fetch, path in paths:
        t_cut += fetch
        for cell in path:
            if len(cut_order) >= limit:
                capped = True
                break
            cut[cell] = True
            cut_order.append(cell)
            t_cut += 1
        if capped:
            break

    # sweep and fill
    visited = [False] * CELLS
    reports = []
    seeds = 0
    t = 0
    for s in range(CELLS):
        if visited[s]:
            t += 1
            continue
        t += 2
        visited[s] = True
        if mask[s] or cut[s]:
            reports.append((s, 0, t - 1, -1))
            continue
        region = seeds
        seeds += 1
        queue = deque([(s, 0, None)])
        previous = None
        while queue:
            c, kc, queued = queue.popleft()
            slot = t if previous is None else max(previous + 4, queued + 1)
            reports.append((c, kc, t - 1 if previous is None else slot, region))
            row, col = divmod(c, COLS)
            for j, (dr, dc) in enumerate(NEIGHBORS):
                r, cc = row + dr, col + dc
                if not (0 <= r < ROWS and 0 <= cc < COLS):
                    continue
                n = cell_of(r, cc)
                if visited[n] or mask[n] or cut[n]:
                    continue
                visited[n] = True
                kn = kc + ((phase[c] + wd(phase[c], phase[n]) - phase[n]) >> 12)
                queue.append((n, signed(kn, 7), slot + j + 1))
            previous = slot
        t = previous + 5
    t_sweep = t

    # form the phase words
    words = []
    for c, k, _, _ in reports:
        u = phase[c] + 4096 * k
        words.append(c << 23 | int(mask[c]) << 22 | int(residue[c]) << 21
                     | int(cut[c]) << 20 | (u & 0xFFFFF))

    return {
        "residues": residues, "residue": residue, "cut": cut, "mask": mask,
        "cut_order": cut_order, "cut_written": len(cut_order), "capped": capped,
        "reports": reports, "words": words, "seeds": seeds,
        "masked": sum(mask), "t_cut": t_cut, "t_sweep": t_sweep,
        "t_u": 1 + 513 + t_cut + t_sweep,
    }


# Result record

def record(sequence, corr, ifg, unw):
    """Return the 648 words of a patch record."""
    coh = ifg["coherence"]
    words = [coh[4 * j] | coh[4 * j + 1] << 8 | coh[4 * j + 2] << 16 | coh[4 * j + 3] << 24
             for j in range(128)]
    words += unw["words"]

    peaks = 0
    for t, tile in enumerate(corr["tiles"]):
        peaks |= ((tile["py"] & 7) << 3 | (tile["px"] & 7)) << (6 * t)
    words += [
        sequence & 0xFFFFFFFF,
        (corr["oy"] & 0xFFFF) << 16 | (corr["ox"] & 0xFFFF),
        corr["edge"] | corr["zero"] << 4 | corr["used"] << 8 | int(corr["fallback"]) << 12,
        sum(coh) & 0x1FFFF,
        (unw["masked"] & 0x3FF) << 16 | (len(unw["residues"]) & 0x3FF),
        (unw["cut_written"] & 0x7FF) | int(unw["capped"]) << 16,
        (unw["seeds"] & 0x3FF) << 16 | (unw["t_u"] & 0x1FFF),
        peaks,
    ]
    if len(words) != RECORD_WORDS:
        raise AssertionError("record has %d words" % len(words))
    return words


def process(a_patch, b_patch, cfg=DEFAULT_CFG, sequence=0):
    """Run every step on one patch pair. cfg is (CUT_CAP, PHASE_OFFSET, FIT)."""
    cut_cap, phase_offset, fit = cfg
    corr = correlate(a_patch, b_patch, fit & 1)
    res = resample(b_patch, corr["ox"], corr["oy"])
    ifg = interferogram(a_patch, res["bprime"], res["mask"], phase_offset & 4095)
    unw = unwrap(ifg["map_word"], cut_cap)
    return {"corr": corr, "resample": res, "ifg": ifg, "unwrap": unw,
            "record": record(sequence, corr, ifg, unw)}


# Schedule

def isolated_latency(t_u, lanes):
    return 2 + 3 + corr_cycles(lanes) + T_R + t_u + 9


def schedule(t_u, gap_a, gap_b, lanes):
    """Return the edges of every patch pair under the given stimulus.

    t_u is the unwrapper length of each pair, gap_a and gap_b the idle cycles
    before each beat of the two streams. Edges count from the start of the
    case at edge 0. Returns a list of dicts with L, G, S_C, E_C, S_R, E_R,
    S_U, E_U, W, latency, isolated, the accept edge of every beat of each
    stream (edges_a, edges_b) and the first and last of them.
    """
    count = len(t_u)
    for name, gaps in (("A", gap_a), ("B", gap_b)):
        if len(gaps) != count * BEATS:
            raise ValueError("%s has %d gaps for %d pairs" % (name, len(gaps), count))
    t_c = corr_cycles(lanes)
    last = {"a": 0, "b": 0}
    pairs = []
    for n in range(count):
        entry = {}

        # accept the beats of both streams
        for name, gaps in (("a", gap_a), ("b", gap_b)):
            edge = last[name]
            edges = []
            for i in range(BEATS):
                edge += 1 + gaps[n * BEATS + i]
                if i == 0 and n >= 2:
                    edge = max(edge, pairs[n - 2]["E_R"] + 1)
                edges.append(edge)
            entry["edges_" + name] = edges
            entry["first_" + name] = edges[0]
            entry["last_" + name] = edge
            last[name] = edge

        # run the stages
        before = pairs[n - 1] if n else None
        entry["L"] = max(entry["last_a"], entry["last_b"])
        entry["G"] = entry["L"] + 2 if before is None else max(entry["L"] + 2, before["S_R"])
        entry["S_C"] = entry["G"] + 3
        entry["E_C"] = entry["S_C"] + t_c
        entry["S_R"] = entry["E_C"] if before is None else max(entry["E_C"], before["E_U"] + 8)
        entry["E_R"] = entry["S_R"] + T_R
        entry["S_U"] = entry["E_R"]
        entry["E_U"] = entry["S_U"] + t_u[n]
        entry["W"] = entry["E_U"] + 9
        entry["latency"] = entry["W"] - entry["L"]
        entry["isolated"] = isolated_latency(t_u[n], lanes)
        pairs.append(entry)
    return pairs


# Parameters and case files

def rtl_lanes(announce=True):
    if os.path.exists(ENGINE_RTL):
        with open(ENGINE_RTL) as handle:
            text = handle.read()
        found = re.search(r"parameter\s+(?:int\s+)?(?:unsigned\s+)?LANES\s*=\s*(\d+)", text)
        if found:
            return int(found.group(1))
        if announce:
            print("no LANES parameter in rtl/icb_engine.sv, using %d" % DEFAULT_LANES)
        return DEFAULT_LANES
    if announce:
        print("rtl/icb_engine.sv not found, using LANES = %d" % DEFAULT_LANES)
    return DEFAULT_LANES


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def load_case(name):
    folder = name if os.path.isdir(name) else os.path.join(CASES, name)
    if not os.path.isdir(folder):
        raise SystemExit("no case folder %s" % folder)
    case = {key: read_hex(os.path.join(folder, key + ".hex"))
            for key in ("meta", "a", "b", "gap_a", "gap_b", "cfg", "rec", "lat")}
    case["pairs"], case["lanes"] = case["meta"][0], case["meta"][1]
    case["folder"] = folder
    return case


# Dump for RTL debugging

def hex_signed(value, digits):
    return "%0*x" % (digits, value & ((1 << (4 * digits)) - 1))


def dump_corr(result, cfg):
    corr = result["corr"]
    print("FIT %d" % (cfg[2] & 1))
    for t, tile in enumerate(corr["tiles"]):
        x0, y0 = TILE_ORIGINS[t]
        print("tile %d origin (%d, %d)" % (t, x0, y0))
        print("  dy  dx        sum_re    sum_im  re>>9  im>>9           m")
        for dy in LAGS:
            for dx in LAGS:
                sr = tile["sum_re"][dy + 2][dx + 2]
                si = tile["sum_im"][dy + 2][dx + 2]
                print("  %2d  %2d  %9d %s %9d %s %6d %6d %11d %08x" % (
                    dy, dx, sr, hex_signed(sr, 7), si, hex_signed(si, 7),
                    sr >> 9, si >> 9, tile["m"][dy + 2][dx + 2], tile["m"][dy + 2][dx + 2]))
        print("  peak px %d py %d  fx %d fy %d  ox %d oy %d  zero %d edge %d used %d" % (
            tile["px"], tile["py"], tile["fx"], tile["fy"], tile["ox"], tile["oy"],
            tile["zero"], tile["edge"], tile["used"]))
    print("OX %d (%s) OY %d (%s) fallback %d used %x edge %x zero %x" % (
        corr["ox"], hex_signed(corr["ox"], 4), corr["oy"], hex_signed(corr["oy"], 4),
        corr["fallback"], corr["used"], corr["edge"], corr["zero"]))


def dump_resample(result):
    res = result["resample"]
    corr = result["corr"]
    print("OX %d OY %d  ix %d fx %d  iy %d fy %d  masked pixels %d" % (
        corr["ox"], corr["oy"], res["ix"], res["fx"], res["iy"], res["fy"],
        sum(sum(line) for line in res["mask"])))
    print("   y   x  bh_i bh_q   b'_i b'_q   mask   (hex)")
    for y in range(LINES):
        for x in range(WIDTH):
            hi, hq = res["bh"][y][x]
            bi, bq = res["bprime"][y][x]
            print("  %2d  %2d  %s %s   %s %s   %d   (%6d %6d  %6d %6d)" % (
                y, x, hex_signed(hi, 4), hex_signed(hq, 4), hex_signed(bi, 4),
                hex_signed(bq, 4), res["mask"][y][x], hi, hq, bi, bq))


def dump_ifg(result, cfg):
    ifg = result["ifg"]
    print("PHASE_OFFSET %03x" % (cfg[1] & 4095))
    print("cell row col            Sr           Si          Pa          Pb  s"
          "         M      z theta coh    w m  word")
    for cell in range(CELLS):
        row, col = divmod(cell, COLS)
        print("%4d %3d %3d %13d %12d %11d %11d %2d %9d %6d  %03x %3d  %03x %d  %04x" % (
            cell, row, col, ifg["sr"][cell], ifg["si"][cell], ifg["pa"][cell],
            ifg["pb"][cell], ifg["shift"][cell], ifg["magnitude"][cell],
            ifg["z"][cell], ifg["theta"][cell], ifg["coherence"][cell],
            ifg["phase"][cell], ifg["mask"][cell], ifg["map_word"][cell]))


def dump_unwrap(result, cfg):
    unw = result["unwrap"]
    print("CUT_CAP %d" % (cfg[0] & 0x7FF))
    print("residues %d: %s" % (len(unw["residues"]),
                               " ".join("(%d,%d)" % rc for rc in unw["residues"])))
    print("cut cells written %d capped %d: %s" % (
        unw["cut_written"], unw["capped"], " ".join(str(c) for c in unw["cut_order"])))
    print("masked %d seeds %d  T_cut %d T_sweep %d T_U %d" % (
        unw["masked"], unw["seeds"], unw["t_cut"], unw["t_sweep"], unw["t_u"]))
    print("order cell row col   k  slot region  word")
    for order, ((cell, k, slot, region), word) in enumerate(zip(unw["reports"], unw["words"])):
        row, col = divmod(cell, COLS)
        print("%5d %4d %3d %3d %3d %5d %6s  %08x" % (
            order, cell, row, col, k, slot, region if region >= 0 else "-", word))


def dump_record(words, expected=None):
    for j, word in enumerate(words):
        if j < 128:
            note = "coherence cells %d-%d: %d %d %d %d" % (
                4 * j, 4 * j + 3, word & 255, word >> 8 & 255, word >> 16 & 255, word >> 24)
        elif j < 640:
            note = "phase cell %d m%d r%d c%d u %d" % (
                word >> 23, word >> 22 & 1, word >> 21 & 1, word >> 20 & 1, signed(word, 20))
        else:
            note = "trailer %d" % (j - 640)
        flag = ""
        if expected is not None and expected[j] != word:
            flag = "  MISMATCH case file %08x" % expected[j]
        print("%3d  %08x  %s%s" % (j, word, note, flag))


def dump(case_name, number, what, lanes=None):
    case = load_case(case_name)
    lanes = lanes or case["lanes"]
    if not 0 <= number < case["pairs"]:
        raise SystemExit("case has pairs 0 to %d" % (case["pairs"] - 1))

    def patch(stream, n):
        return case[stream][n * BEATS:(n + 1) * BEATS]

    def config(n):
        return tuple(case["cfg"][3 * n:3 * n + 3])

    cfg = config(number)
    result = process(patch("a", number), patch("b", number), cfg, number)
    expected = case["rec"][number * RECORD_WORDS:(number + 1) * RECORD_WORDS]
    print("case %s pair %d  CUT_CAP %d PHASE_OFFSET %03x FIT %d  LANES %d" % (
        os.path.basename(case["folder"]), number, cfg[0], cfg[1], cfg[2], lanes))
    if what == "corr":
        dump_corr(result, cfg)
    elif what == "resample":
        dump_resample(result)
    elif what == "ifg":
        dump_ifg(result, cfg)
    elif what == "unwrap":
        dump_unwrap(result, cfg)
    elif what == "record":
        dump_record(result["record"], expected)
    elif what == "schedule":
        t_u = [process(patch("a", n), patch("b", n), config(n), n)["unwrap"]["t_u"]
               for n in range(case["pairs"])]
        pairs = schedule(t_u, case["gap_a"], case["gap_b"], lanes)
        print("T_C %d T_R %d" % (corr_cycles(lanes), T_R))
        keys = ("first_a", "last_a", "first_b", "last_b", "L", "G", "S_C", "E_C",
                "S_R", "E_R", "S_U", "E_U", "W", "latency", "isolated")
        print("pair " + " ".join("%8s" % key for key in keys) + "  T_U")
        for n, entry in enumerate(pairs):
            mark = "*" if n == number else " "
            print("%s%3d " % (mark, n) + " ".join("%8d" % entry[key] for key in keys)
                  + "  %d" % t_u[n])
        for n, entry in enumerate(pairs):
            file_lat = case["lat"][2 * n:2 * n + 2]
            if file_lat != [entry["latency"], entry["isolated"]]:
                print("pair %d latency differs from lat.hex (%d %d)" % (n, *file_lat))
    if what != "record" and result["record"] != expected:
        print("note: record of pair %d differs from rec.hex" % number)


# Self test

def selftest():
    import math
    import random

    failures = []

    def check(name, condition, detail=""):
        print("%-58s %s %s" % (name, "ok" if condition else "FAIL", detail))
        if not condition:
            failures.append(name)

    # check the tables
    check("filter rows sum to 128", all(sum(row) == 128 for row in H))
    check("CORDIC table is round(65536 atan(2^-i) / 2 pi)",
          all(ATAN[i] == round(65536 * math.atan(2.0 ** -i) / (2 * math.pi))
              for i in range(14)))
    check("T_C with four lanes is 6509", corr_cycles(4) == 6509)

    # check CORDIC phases of known vectors
    worst = 0
    for angle in range(0, 4096, 7):
        for radius in (3000, 1 << 21, 6000000):
            sr = round(radius * math.cos(2 * math.pi * angle / 4096))
            si = round(radius * math.sin(2 * math.pi * angle / 4096))
            shift = scale_shift(sr, si)
            magnitude, z = cordic_vector(sr >> shift, si >> shift)
            theta = ((z + 8) >> 4) & 4095
            worst = max(worst, abs(wd(angle, theta)))
    check("CORDIC phase within 1 unit of 2 pi / 4096", worst <= 1, "worst %d" % worst)
    magnitude, _ = cordic_vector(1 << 20, 0)
    check("CORDIC gain about 1.6468", abs(magnitude / (1 << 20) - 1.6468) < 0.002,
          "%.4f" % (magnitude / (1 << 20)))

    # build a speckle patch
    rng = random.Random(7)
    field = [[(rng.gauss(0, 2500), rng.gauss(0, 2500)) for _ in range(WIDTH + 2)]
             for _ in range(LINES + 2)]
    a = [[(sat16(round((field[y][x][0] + field[y + 1][x + 1][0]) / 1.4)),
           sat16(round((field[y][x][1] + field[y + 1][x + 1][1]) / 1.4)))
          for x in range(WIDTH)] for y in range(LINES)]
    beats = pixels_to_beats(a)
    check("beats and pixels convert both ways", beats_to_pixels(beats) == a)

    # check B = A
    result = process(beats, beats)
    corr = result["corr"]
    check("zero offset found for B = A",
          corr["ox"] == 0 and corr["oy"] == 0 and not corr["fallback"] and corr["used"] == 15,
          "OX %d OY %d" % (corr["ox"], corr["oy"]))
    check("resample at zero offset returns B unmasked",
          result["resample"]["bprime"] == a
          and not any(any(line) for line in result["resample"]["mask"]))
    low = min(result["ifg"]["coherence"])
    check("coherence of identical images near 255", low >= 250, "lowest %d" % low)
    check("phase of identical images is 0", set(result["ifg"]["theta"]) == {0})

    # check an integer shift of one pixel in range
    shifted = [[line[x - 1] if x else line[0] for x in range(WIDTH)] for line in a]
    corr = correlate(a, shifted, 0)
    check("one pixel range shift peaks at px = 1",
          all(tile["px"] == 1 and tile["py"] == 0 for tile in corr["tiles"]) and corr["ox"] == 16,
          "OX %d" % corr["ox"])

    # check the fit
    check("symmetric fit gives 0", subpixel_fit(50, 100, 50) == 0)
    check("fit halfway gives 8", subpixel_fit(0, 100, 100) == 8)

    # check the unwrap of a pure ramp
    ramp = [(row * 300 + col * 200) for row in range(ROWS) for col in range(COLS)]
    unw = unwrap([(u & 4095) << 4 for u in ramp])
    unwrapped = {word >> 23: signed(word, 20) for word in unw["words"]}
    check("ramp has no residue and one region",
          not unw["residues"] and unw["seeds"] == 1 and unw["t_cut"] == 0)
    check("ramp unwraps to a linear phase", [unwrapped[c] for c in range(CELLS)] == ramp)
    check("ramp reports each cell once", sorted(unwrapped) == list(range(CELLS))
          and len(unw["words"]) == CELLS)

    # check a vortex gives one residue
    vortex = [round(4096 * math.atan2(row - 10.5, col - 5.5) / (2 * math.pi)) & 4095
              for row in range(ROWS) for col in range(COLS)]
    unw = unwrap([w << 4 for w in vortex])
    check("vortex gives one residue cut to the nearest edge",
          unw["residues"] == [(10, 5)] and unw["cut_order"] == [165, 164, 163, 162, 161, 160])

    # check the cap on a vortex pair
    pair = [round(4096 * (math.atan2(row - 4.5, col - 2.5) - math.atan2(row - 20.5, col - 11.5))
                  / (2 * math.pi)) & 4095 for row in range(ROWS) for col in range(COLS)]
    unw = unwrap([w << 4 for w in pair], 3)
    check("CUT_CAP 3 stops the cut phase after 2 + 3 cycles",
          unw["residues"] == [(4, 2), (20, 11)] and unw["cut_order"] == [66, 67, 68]
          and unw["capped"] and unw["t_cut"] == 5)
    unw = unwrap([w << 4 for w in pair], 2000)
    check("CUT_CAP above 1024 acts as 1024",
          unw["cut_written"] == 9 + 16 + 1 and not unw["capped"] and unw["t_cut"] == 28)

    # check the isolated schedule
    pairs = schedule([3000], [0] * BEATS, [0] * BEATS, 4)
    check("isolated latency matches the schedule",
          pairs[0]["latency"] == isolated_latency(3000, 4) == 14 + 6509 + T_R + 3000)

    print("selftest %s" % ("FAILED: " + ", ".join(failures) if failures else "passed"))
    return 1 if failures else 0


def main(argv):
    import argparse

    if hasattr(signal, "SIGPIPE"):
        signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    parser = argparse.ArgumentParser(prog="icb_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    dump_parser = commands.add_parser("dump", help="print the intermediates of one pair")
    dump_parser.add_argument("case")
    dump_parser.add_argument("pair", type=int)
    dump_parser.add_argument("--what", default="record",
                             choices=("corr", "resample", "ifg", "unwrap", "record", "schedule"))
    dump_parser.add_argument("--lanes", type=int, help="override LANES of the case")
    commands.add_parser("selftest", help="run the model sanity checks")
    lanes_parser = commands.add_parser("lanes", help="print LANES and T_C")
    lanes_parser.add_argument("--lanes", type=int)
    args = parser.parse_args(argv)

    if args.command == "dump":
        dump(args.case, args.pair, args.what, args.lanes)
        return 0
    if args.command == "selftest":
        return selftest()
    lanes = args.lanes or rtl_lanes()
    print("LANES %d T_C %d" % (lanes, corr_cycles(lanes)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
