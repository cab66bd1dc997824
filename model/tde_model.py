"""Pembina-TDE reference model"""

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

MAP = 64
BANKS = 4
KEEP = 32
CATALOG = 256

# register addresses
ID = 0x0000
COMMIT = 0x0001
STATUS = 0x0002
INTERVALS = 0x0003
EVENTS_IN = 0x0004
EVENTS_KEPT = 0x0005
MAXIMA = 0x0006
ALERTS = 0x0007
SWEEP_CYCLES = 0x0008
CONFIG = 0x0009
A_XX = 0x0010
A_XY = 0x0011
A_YX = 0x0012
A_YY = 0x0013
OFF_X = 0x0014
OFF_Y = 0x0015
EBAND = 0x0016
K2 = 0x0017
ACTIVE = 0x0018
CATALOG_BASE = 0x0100

ID_VALUE = 0x54444531

TERM_NAMES = ("a_xx", "a_xy", "a_yx", "a_yy", "off_x", "off_y", "eband", "k2")
TERM_MASKS = (0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFFFF, 0xFFFFFF, 0x03FF03FF, 0xFFFF)
TERM_RESET = (0x0800, 0, 0, 0x0800, 0, 0, 0x03FF0000, 0x1900)

KIND_NEW = 1
KIND_BRIGHT = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def event_word(x, y, energy):
    return ((x & 0x7FF) << 21) | ((y & 0x7FF) << 10) | (energy & 0x3FF)


def split_event(word):
    return (word >> 21) & 0x7FF, (word >> 10) & 0x7FF, word & 0x3FF


def mirror(i):
    if i < 0:
        return -i
    if i > MAP - 1:
        return 2 * (MAP - 1) - i
    return i


def catalog_entry(pos_x, pos_y, radius, ref_flux, valid=1, spare=0):
    return ((pos_x & 0x3FF)
            | (pos_y & 0x3FF) << 10
            | (radius & 0xFF) << 20
            | (ref_flux & 0xFFFFF) << 28
            | (spare & 0x7FFF) << 48
            | (valid & 1) << 63)


def split_entry(entry):
    return {
        "pos_x": entry & 0x3FF,
        "pos_y": (entry >> 10) & 0x3FF,
        "radius": (entry >> 20) & 0xFF,
        "ref_flux": (entry >> 28) & 0xFFFFF,
        "valid": (entry >> 63) & 1,
    }


def alert_word(kind, index, cx, cy, flux, interval):
    return ((kind & 3) << 62
            | (index & 0xFF) << 54
            | (cx & 0x3FF) << 44
            | (cy & 0x3FF) << 34
            | (flux & 0xFFFFF) << 14
            | (interval & 0x3FF))


def split_alert(word):
    return {
        "kind": (word >> 62) & 3,
        "index": (word >> 54) & 0xFF,
        "cx": (word >> 44) & 0x3FF,
        "cy": (word >> 34) & 0x3FF,
        "flux": (word >> 14) & 0xFFFFF,
        "interval": word & 0x3FF,
    }


# Aspect correction

def correct(terms, x, y):
    """Return (qu, qv) in 1/16 cell for one event under a term set."""
    a_xx = signed(terms[0], 16)
    a_xy = signed(terms[1], 16)
    a_yx = signed(terms[2], 16)
    a_yy = signed(terms[3], 16)
    off_x = signed(terms[4], 24)
    off_y = signed(terms[5], 24)
    u = a_xx * x + a_xy * y + off_x
    v = a_yx * x + a_yy * y + off_y

    # round to 1/16 cell, ties up (Python shifts floor)
    qu = (u + 2048) >> 12
    qv = (v + 2048) >> 12
    return qu, qv


def cell_of(terms, x, y, energy):
    """Return the 12-bit cell address, or None when the event is dropped."""
    e_min = terms[6] & 0x3FF
    e_max = (terms[6] >> 16) & 0x3FF
    if energy < e_min or energy > e_max:
        return None
    qu, qv = correct(terms, x, y)
    if not (0 <= qu < 1024 and 0 <= qv < 1024):
        return None
    return ((qv >> 4) << 6) | (qu >> 4)


# Detection

def window_counts(banks, current):
    """Sum the just-completed bank and the two before it, saturated at 255."""
    swept = [banks[(current - k) % BANKS] for k in range(3)]
    return [[min(255, sum(bank[r * MAP + c] for bank in swept)) for c in range(MAP)]
            for r in range(MAP)]


def box_sums(w):
    """Return S and B maps over mirrored windows."""
    pad = 5
    size = MAP + 2 * pad
    padded = [[w[mirror(r - pad)][mirror(c - pad)] for c in range(size)] for r in range(size)]

    # summed-area table, one extra row and column of zeros
    table = [[0] * (size + 1) for _ in range(size + 1)]
    for r in range(size):
        running = 0
        for c in range(size):
            running += padded[r][c]
            table[r + 1][c + 1] = table[r][c + 1] + running

    def box(r, c, half):
        r0 = r + pad - half
        c0 = c + pad - half
        r1 = r + pad + half + 1
        c1 = c + pad + half + 1
        return table[r1][c1] - table[r0][c1] - table[r1][c0] + table[r0][c0]

    s_map = [[box(r, c, 2) for c in range(MAP)] for r in range(MAP)]
    b_map = [[box(r, c, 5) - box(r, c, 3) for c in range(MAP)] for r in range(MAP)]
    return s_map, b_map


def flagged(s, b, k2):
    f = 72 * s - 25 * b
    if f <= 0:
        return False
    return f * f * 256 >= k2 * 1800 * b


def is_local_maximum(w, r, c):
    here = w[r][c]
    if here < 1:
        return False
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            if i == 0 and j == 0:
                continue
            rr = r + i
            cc = c + j
            if not (0 <= rr < MAP and 0 <= cc < MAP):
                continue
            before = i < 0 or (i == 0 and j < 0)
            if before and not here > w[rr][cc]:
                return False
            if not before and not here >= w[rr][cc]:
                return False
    return True


def centroid(w, r, c):
    n = 0
    nx = 0
    ny = 0
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            rr = r + i
            cc = c + j
            if 0 <= rr < MAP and 0 <= cc < MAP:
                n += w[rr][cc]
                nx += j * w[rr][cc]
                ny += i * w[rr][cc]
    cx = 16 * c + 8 + (32 * nx + n) // (2 * n)
    cy = 16 * r + 8 + (32 * ny + n) // (2 * n)
    return min(max(cx, 0), 1023), min(max(cy, 0), 1023)


def match(catalog, cx, cy):
    """Return the index of the first matching entry, or None."""
    for index, entry in enumerate(catalog):
        fields = split_entry(entry)
        if not fields["valid"]:
            continue
        dx = cx - fields["pos_x"]
        dy = cy - fields["pos_y"]
        if dx * dx + dy * dy <= fields["radius"] * fields["radius"]:
            return index
    return None


class Candidate:
    def __init__(self, row, col, s, b, f, w):
        self.row = row
        self.col = col
        self.s = s
        self.b = b
        self.flux = f
        self.w = w
        self.cx = None
        self.cy = None

    def __repr__(self):
        return (f"Candidate(row={self.row}, col={self.col}, S={self.s}, B={self.b}, "
                f"F={self.flux}, W={self.w}, cx={self.cx}, cy={self.cy})")


def detect(w, k2):
    """Return (kept candidates in list order, number found beyond those)."""
    s_map, b_map = box_sums(w)
    found = []
    for r in range(MAP):
        for c in range(MAP):
            s = s_map[r][c]
            b = b_map[r][c]
            if flagged(s, b, k2) and is_local_maximum(w, r, c):
                found.append(Candidate(r, c, s, b, 72 * s - 25 * b, w[r][c]))

    # largest S first, equal S in raster order (found is already in raster order)
    ordered = sorted(found, key=lambda cand: -cand.s)
    kept = ordered[:KEEP]
    for cand in kept:
        cand.cx, cand.cy = centroid(w, cand.row, cand.col)
    return kept, len(found) - len(kept)


class Pass:
    """What one marker's back-end pass produced."""

    def __init__(self, interval, bank, k2, window, candidates, beyond, alerts):
        self.interval = interval
        self.bank = bank
        self.k2 = k2
        self.window = window
        self.candidates = candidates
        self.beyond = beyond
        self.alerts = alerts


class TdeModel:
    def __init__(self, lanes=None):
        self.lanes = lanes
        self.reset_core()

    # Reset

    def reset_core(self):
        self.shadow = list(TERM_RESET)
        self.active = list(TERM_RESET)
        self.commit = 0
        self.terms_applied = 0
        self.intervals = 0
        self.events_in = 0
        self.events_kept = 0
        self.maxima = 0
        self.alerts_sent = 0
        self.banks = [[0] * (MAP * MAP) for _ in range(BANKS)]
        self.current = 0
        self.catalog = [0] * CATALOG
        self.passes = []
        self.alerts = []

    # Ring access

    def write(self, addr, data):
        data &= MASK64
        if addr == COMMIT:
            self.commit = 1
        elif A_XX <= addr <= K2:
            index = addr - A_XX
            self.shadow[index] = data & TERM_MASKS[index]
            self.commit = 0
        elif CATALOG_BASE <= addr < CATALOG_BASE + CATALOG:
            self.catalog[addr - CATALOG_BASE] = data

    def read(self, addr):
        if addr == ID:
            return ID_VALUE
        if addr == STATUS:
            return self.commit | (self.terms_applied & 0xFF) << 8
        if addr == INTERVALS:
            return self.intervals & MASK16
        if addr == EVENTS_IN:
            return self.events_in & MASK32
        if addr == EVENTS_KEPT:
            return self.events_kept & MASK32
        if addr == MAXIMA:
            return self.maxima
        if addr == ALERTS:
            return self.alerts_sent & MASK16
        if addr == CONFIG:
            return self.lanes if self.lanes is not None else 0
        if A_XX <= addr <= K2:
            return self.shadow[addr - A_XX]
        if ACTIVE <= addr < ACTIVE + 8:
            return self.active[addr - ACTIVE]
        if CATALOG_BASE <= addr < CATALOG_BASE + CATALOG:
            return self.catalog[addr - CATALOG_BASE]
        return 0

    # Event stream

    def event(self, x, y, energy):
        self.events_in = (self.events_in + 1) & MASK32
        cell = cell_of(self.active, x, y, energy)
        if cell is None:
            return None
        self.events_kept = (self.events_kept + 1) & MASK32
        bank = self.banks[self.current]
        bank[cell] = min(255, bank[cell] + 1)
        return cell

    def transfer(self, word, mark):
        if mark:
            return self.marker()
        x, y, energy = split_event(word)
        return self.event(x, y, energy)

    def marker(self):
        """Take a marker and run the back-end pass that it starts."""
        if self.commit:
            self.active = list(self.shadow)
            self.commit = 0
            self.terms_applied = (self.terms_applied + 1) & 0xFF
        completed = self.current
        self.current = (self.current + 1) % BANKS
        self.intervals = (self.intervals + 1) & MASK16
        interval = self.intervals & 0x3FF
        k2 = self.active[7]

        # sweep, candidates and match
        w = window_counts(self.banks, completed)
        kept, beyond = detect(w, k2)
        self.maxima = len(kept) | (beyond & MASK16) << 8
        alerts = []
        for cand in kept:
            index = match(self.catalog, cand.cx, cand.cy)
            if index is None:
                alerts.append(alert_word(KIND_NEW, 0, cand.cx, cand.cy, cand.flux, interval))
            elif cand.flux > split_entry(self.catalog[index])["ref_flux"]:
                alerts.append(alert_word(KIND_BRIGHT, index, cand.cx, cand.cy, cand.flux, interval))
        self.alerts_sent = (self.alerts_sent + len(alerts)) & MASK16
        self.alerts.extend(alerts)

        # clear the oldest swept bank, current at the next marker
        oldest = (completed - 2) % BANKS
        self.banks[oldest] = [0] * (MAP * MAP)

        record = Pass(interval, completed, k2, w, kept, beyond, alerts)
        self.passes.append(record)
        return record


def cell_pixel(row, col, du=0, dv=0):
    """Return a pixel (x, y) that lands in (row, col) under the reset terms.

    With A_XX = A_YY = 2048 a pixel is half a sixteenth of a cell, so pixels
    32 c - 1 to 32 c + 30 fall into column c. du and dv pick one of them.
    """
    return 32 * col + du, 32 * row + dv


if __name__ == "__main__":
    model = TdeModel()
    x, y = cell_pixel(10, 20)
    for _ in range(9):
        model.event(x, y, 100)
    result = model.marker()
    for cand in result.candidates:
        print(cand)
    for word in result.alerts:
        print(f"{word:016x}", split_alert(word))
