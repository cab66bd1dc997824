"""Reference model checks"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import tde_model as m  # noqa: E402


def terms(**changes):
    values = list(m.TERM_RESET)
    for name, value in changes.items():
        values[m.TERM_NAMES.index(name)] = value & m.TERM_MASKS[m.TERM_NAMES.index(name)]
    return values


def uniform(value):
    return [[value] * m.MAP for _ in range(m.MAP)]


def single(row, col, value, base=0):
    w = uniform(base)
    w[row][col] = value
    return w


# Aspect correction

def test_reset_terms_pixel_1023():
    assert m.correct(m.TERM_RESET, 1023, 0) == (512, 0)
    assert m.cell_of(m.TERM_RESET, 1023, 0, 0) == 32


def test_zero_extended_coordinates():
    assert m.cell_of(m.TERM_RESET, 0, 0, 0) == 0
    assert m.correct(m.TERM_RESET, 1024, 1024) == (512, 512)
    assert m.cell_of(m.TERM_RESET, 1500, 0, 0) == 46
    assert m.cell_of(m.TERM_RESET, 0, 1500, 0) == 46 << 6


def test_pixel_2047_leaves_map():
    assert m.correct(m.TERM_RESET, 2047, 2046) == (1024, 1023)
    assert m.cell_of(m.TERM_RESET, 2047, 0, 0) is None
    assert m.cell_of(m.TERM_RESET, 2046, 2046, 0) == (63 << 6) | 63


def test_rounding_ties_up():
    assert m.correct(terms(off_x=-2048), 0, 0)[0] == 0
    assert m.correct(terms(off_x=-2049), 0, 0)[0] == -1
    assert m.correct(terms(off_x=2047), 0, 0)[0] == 0
    assert m.correct(terms(off_x=2048), 0, 0)[0] == 1
    assert m.cell_of(terms(off_x=-2049), 0, 0, 0) is None
    assert m.correct(terms(off_x=-6144), 0, 0)[0] == -1


def test_negative_coefficient():
    t = terms(a_xx=-2048, off_x=2047 * 2048 + 2048)
    assert m.correct(t, 0, 0)[0] == 1024
    assert m.correct(t, 1, 0)[0] == 1024
    assert m.correct(t, 2, 0)[0] == 1023
    assert m.correct(t, 2047, 0)[0] == 1


def test_cross_terms():
    t = terms(a_xx=0, a_xy=2048, a_yx=2048, a_yy=0)
    assert m.cell_of(t, 64, 320, 0) == (2 << 6) | 10


def test_energy_band_edges():
    t = terms(eband=(200 << 16) | 100)
    assert m.cell_of(t, 0, 0, 99) is None
    assert m.cell_of(t, 0, 0, 100) == 0
    assert m.cell_of(t, 0, 0, 200) == 0
    assert m.cell_of(t, 0, 0, 201) is None


# Window sums

def test_mirror():
    assert [m.mirror(i) for i in (-5, -1, 0, 63, 64, 68)] == [5, 1, 0, 63, 62, 58]


def test_uniform_sky_flags_nothing():
    s_map, b_map = m.box_sums(uniform(2))
    assert all(s == 50 for row in s_map for s in row)
    assert all(b == 144 for row in b_map for b in row)
    kept, beyond = m.detect(uniform(2), 0x1900)
    assert kept == [] and beyond == 0


def test_maximum_sums():
    s_map, b_map = m.box_sums(uniform(255))
    assert s_map[0][0] == 6375 and b_map[31][31] == 18360
    assert max(max(row) for row in s_map) == 6375


def test_corner_cell_counted_once():
    s_map, b_map = m.box_sums(single(0, 0, 1))
    assert s_map[0][0] == 1 and b_map[0][0] == 0
    assert s_map[1][1] == 1 and s_map[2][2] == 1 and s_map[3][3] == 0
    assert b_map[4][4] == 1


def test_mirrored_cell_counted_twice():
    s_map, _ = m.box_sums(single(1, 1, 1))
    assert s_map[0][0] == 4


# Significance

def test_significance_strict_first_test():
    assert not m.flagged(25, 72, 0)
    assert m.flagged(26, 72, 0)


def test_significance_equality_counts():
    for b in range(1, 200):
        for s in range(1, 120):
            f = 72 * s - 25 * b
            if f <= 0:
                continue
            num = f * f * 256
            if num % (1800 * b) == 0 and num // (1800 * b) < 65536:
                k2 = num // (1800 * b)
                assert m.flagged(s, b, k2)
                assert not m.flagged(s, b, k2 + 1)
                return
    raise AssertionError("no equality case found")


def test_background_free_cell_always_flagged():
    assert m.flagged(1, 0, 0xFFFF)


# Local maxima, centroids

def test_compact_source():
    kept, beyond = m.detect(single(20, 30, 9), 0x1900)
    assert beyond == 0 and len(kept) == 1
    cand = kept[0]
    assert (cand.row, cand.col, cand.s, cand.b) == (20, 30, 9, 0)
    assert (cand.cx, cand.cy) == (16 * 30 + 8, 16 * 20 + 8)
    assert cand.flux == 648


def test_isolated_photon():
    kept, _ = m.detect(single(5, 7, 1), 0x1900)
    assert [(c.row, c.col, c.cx, c.cy) for c in kept] == [(5, 7, 120, 88)]


def test_plateau_first_cell_wins():
    w = uniform(0)
    w[10][10] = w[10][11] = 5
    assert m.is_local_maximum(w, 10, 10)
    assert not m.is_local_maximum(w, 10, 11)


def test_centroid_floor_negative():
    w = single(30, 30, 5)
    w[30][29] = 4
    assert m.centroid(w, 30, 30) == (16 * 30 + 1, 16 * 30 + 8)
    w[29][30] = 3
    n = 12
    assert m.centroid(w, 30, 30)[1] == 16 * 30 + 8 + (32 * -3 + n) // (2 * n)


def test_centroid_edges_count_zero():
    w = single(0, 63, 8)
    w[0][62] = 8 - 1
    assert m.centroid(w, 0, 63) == (16 * 63 + 8 + (32 * -7 + 15) // 30, 8)


def test_keep_32_ties_in_raster_order():
    w = uniform(0)
    cells = [(r, c) for r in range(6, 60, 6) for c in range(6, 60, 6)]
    for r, c in cells:
        w[r][c] = 3
    kept, beyond = m.detect(w, 0x1900)
    assert len(kept) == 32 and beyond == len(cells) - 32
    assert [(c.row, c.col) for c in kept] == cells[:32]


def test_keep_32_larger_later_enters():
    w = uniform(0)
    cells = [(r, c) for r in range(6, 60, 6) for c in range(6, 60, 6)]
    for r, c in cells:
        w[r][c] = 3
    w[cells[-1][0]][cells[-1][1]] = 4
    kept, _ = m.detect(w, 0x1900)
    assert (kept[0].row, kept[0].col) == cells[-1]
    assert [(c.row, c.col) for c in kept[1:]] == cells[:31]


# Matching and alerts

def test_alert_packing():
    word = m.alert_word(m.KIND_BRIGHT, 0xA5, 1023, 1, 0xFFFFF, 0x3FF)
    assert word == 0xA97F_F007_FFFF_C3FF
    assert m.split_alert(word)["index"] == 0xA5


def test_match_rules():
    catalog = [0] * 256
    catalog[3] = m.catalog_entry(100, 100, 5, 10, valid=0)
    catalog[7] = m.catalog_entry(103, 104, 5, 10)
    catalog[9] = m.catalog_entry(100, 100, 0, 10)
    assert m.match(catalog, 100, 100) == 7
    assert m.match(catalog, 98, 104) == 7
    assert m.match(catalog, 97, 104) is None
    assert m.match(catalog, 97, 100) is None
    assert m.match(catalog, 103, 100) == 7


def test_known_source_alerts():
    model = m.TdeModel()
    x, y = m.cell_pixel(20, 30)
    cx, cy = 16 * 30 + 8, 16 * 20 + 8
    model.write(m.CATALOG_BASE + 4, m.catalog_entry(cx + 2, cy, 3, 648))
    model.write(m.CATALOG_BASE + 9, m.catalog_entry(cx, cy, 0, 0))
    for _ in range(9):
        model.event(x, y, 1)
    assert model.marker().alerts == []
    model.write(m.CATALOG_BASE + 4, m.catalog_entry(cx + 2, cy, 3, 647))
    for _ in range(4):
        model.marker()
    for _ in range(9):
        model.event(x, y, 1)
    result = model.marker()
    assert result.alerts == [m.alert_word(m.KIND_BRIGHT, 4, cx, cy, 648, 6)]


# Banks, commit, registers

def test_rotation_same_cell_across_marker():
    model = m.TdeModel()
    x, y = m.cell_pixel(3, 4)
    model.event(x, y, 0)
    model.marker()
    model.event(x, y, 0)
    assert model.banks[0][3 * 64 + 4] == 1 and model.banks[1][3 * 64 + 4] == 1


def test_bank_and_window_saturation():
    model = m.TdeModel()
    x, y = m.cell_pixel(40, 40)
    for _ in range(300):
        model.event(x, y, 0)
    assert model.banks[0][40 * 64 + 40] == 255
    assert model.events_kept == 300
    model.marker()
    for _ in range(200):
        model.event(x, y, 0)
    result = model.marker()
    assert result.window[40][40] == 255


def test_commit_rule():
    model = m.TdeModel()
    model.write(m.A_XY, 0x1234)
    model.write(m.COMMIT, 1)
    model.write(m.A_YX, 0x0042)
    model.marker()
    assert model.read(m.ACTIVE + 1) == 0 and model.read(m.STATUS) == 0
    model.write(m.COMMIT, 0)
    assert model.read(m.STATUS) == 1
    model.marker()
    assert model.read(m.ACTIVE + 1) == 0x1234 and model.read(m.ACTIVE + 2) == 0x42
    assert model.read(m.STATUS) == 1 << 8


def test_register_widths():
    model = m.TdeModel()
    model.write(m.OFF_X, m.MASK64)
    model.write(m.EBAND, m.MASK64)
    model.write(m.K2, m.MASK64)
    assert model.read(m.OFF_X) == 0xFFFFFF
    assert model.read(m.EBAND) == 0x03FF03FF
    assert model.read(m.K2) == 0xFFFF
    assert model.read(m.ID) == 0x54444531
    model.write(m.ID, 0)
    assert model.read(m.ID) == 0x54444531
    assert model.read(0x000A) == 0 and model.read(0x0200) == 0


def test_interval_field_counts_marker():
    model = m.TdeModel()
    x, y = m.cell_pixel(8, 8)
    model.event(x, y, 0)
    assert m.split_alert(model.marker().alerts[0])["interval"] == 1


def main():
    tests = [(name, fn) for name, fn in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, fn in tests:
        try:
            fn()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
