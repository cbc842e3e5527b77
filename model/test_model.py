import pytest

import krems_fpf_model as model


def window(depths, amplitude=16, valid=None):
    if valid is None:
        valid = [1] * 25
    return [(valid[i], depths[i], amplitude, 0) for i in range(25)]


def screen_weights(valid=None):
    return [0 if i == model.CENTRE or (valid and not valid[i]) else 1 for i in range(25)]


# 24 neighbours with weight 1: S0 24, Sxx = Syy = 50, so det = 50 * (50 * 24) = 60000,
# e = 16 - 14 = 2 and dn = 15000.

def check_flat_plane():
    detail = model.solve_detail(screen_weights(), [5] * 25)
    assert (detail["S0"], detail["Sxx"], detail["Syy"], detail["Sz"]) == (24, 50, 50, 120)
    assert (detail["det"], detail["e"], detail["dn"]) == (60000, 2, 15000)
    assert detail["NC"] == 2500 * 120
    assert (detail["singular"], detail["a"], detail["b"], detail["c"]) == (False, 0, 0, 20)


def check_sloped_plane():
    rel_depth = [3 * dx - 2 * dy for dx, dy in model.OFFSETS]
    detail = model.solve_detail(screen_weights(), rel_depth)
    assert (detail["Sxz"], detail["Syz"], detail["Sz"]) == (150, -100, 0)
    assert (detail["NA"], detail["NB"]) == (180000, -120000)
    assert (detail["a"], detail["b"], detail["c"]) == (12, -8, 0)


def check_flying_on_step():
    # foreground at 1000 in columns -2 to 1, background at 1100 in column 2, centre halfway
    depths = [1100 if dx == 2 else 1000 for dx, dy in model.OFFSETS]
    depths[model.CENTRE] = 1050
    settings = model.Settings(edge_thresh=8, fly_thresh=20)
    result = model.classify_window(window(depths), settings)

    # start plane: Sz = -700, Sxz = 1000, so a0 = 4 * 1000 / 50 = 80 and c0 = trunc(4 * -700 / 24)
    assert result["p"] == 5
    assert result["plane0"] == (False, 80, 0, -116)
    assert result["candidate"]

    # pass 1 residuals per column are 76, -4, -84, -164 and 156 quarter units, normalized by 32 / 256
    column_weights = [3, 15, 2, 0, 0]
    expected = [column_weights[dx + 2] for dx, dy in model.OFFSETS]
    expected[model.CENTRE] = 0
    assert result["weights1"] == expected

    assert result["plane1"] == (False, 0, 0, -200)
    assert result["plane2"] == (False, 0, 0, -200)
    assert result["t"] == 25
    assert result["cls"] == 2
    assert result["depth"] == 1000
    assert result["amplitude"] == 16


def check_singular_window():
    valid = [1 if dx == 0 else 0 for dx, dy in model.OFFSETS]
    depths = [1000 + 7 * dy for dx, dy in model.OFFSETS]
    result = model.classify_window(window(depths, valid=valid), model.Settings(min_valid=0))
    detail = model.solve_detail(screen_weights(valid), result["rel_depth"])
    assert detail["det"] == 0
    assert result["plane0"] == (True, 0, 0, 0)
    assert result["cls"] == 3
    assert result["depth"] == 1000


def check_residual_wrap():
    assert model.residual(0, 4095, 2048, 6711, 11185) == 1 + 2048
    assert model.residual(0, 2047, 2048, 6711, 11185) == 2047 + 2048
    assert model.residual(0, 2048, 2048, 6711, 11185) == 4096

    # 1000 * 6711 >> 12 = 1638, 1000 * 11185 >> 12 = 2730
    assert model.residual(1000, 1638, 2730, 6711, 11185) == 0
    assert model.residual(1000, 1638 + 5, 2730 - 9, 6711, 11185) == 14

    # 16383 * 11185 >> 12 = 44737, which is 3777 after the wrap
    assert model.residual(16383, 0, 3777 + 2047, 0, 11185) == 2047
    assert model.residual(16383, 0, (3777 + 2049) % 4096, 0, 11185) == 2047


def check_isolated_flying():
    # 24 neighbours on a flat surface at 1000 and a centre at 1800: the start plane has zero slopes,
    # but c0 is the centre's distance from it, so the window is a candidate through EDGE_THRESH
    depths = [1000] * 25
    depths[model.CENTRE] = 1800
    result = model.classify_window(window(depths, amplitude=40), model.Settings())
    assert result["plane0"] == (False, 0, 0, -3200)
    assert result["candidate"]
    assert result["plane2"] == (False, 0, 0, -3200)
    assert result["t"] == 800
    assert result["cls"] == 2
    assert result["depth"] == 1000


def check_residual_weights():
    # the window of check_flying_on_step, once with matching phases and once half a turn off
    depths = [1100 if dx == 2 else 1000 for dx, dy in model.OFFSETS]
    depths[model.CENTRE] = 1050
    settings = model.Settings(edge_thresh=8, fly_thresh=20)
    matching = model.classify_window(window(depths), settings)
    pixels = [(valid, depth, amplitude, 4096) for valid, depth, amplitude, _ in window(depths)]
    wrong = model.classify_window(pixels, settings)
    assert matching["cls"] == 2
    assert wrong["weights1"] == [0] * 25
    assert wrong["cls"] == 3

    # a flat window is no candidate, so its residuals change nothing
    flat = [(valid, depth, amplitude, 4096) for valid, depth, amplitude, _ in window([1000] * 25)]
    assert model.classify_window(flat, settings)["cls"] == 0


def stream_frame(width, height, depth_at, first=True):
    pixels = []
    for y in range(height):
        for x in range(width):
            pixels.append([int(first and x == 0 and y == 0), int(x == width - 1),
                           int(x == width - 1 and y == height - 1), depth_at(x, y), 40, 0, 0])
    return pixels


def check_drop_until_sof():
    width, height = 8, 5
    geometry = [(0, 0x018, width), (0, 0x01C, height), (0, model.ADDR_CTRL, 1)]
    whole = stream_frame(width, height, lambda x, y: 2000 + 7 * x + 5 * y + 300 * (x == 4 and y == 2))
    cut = stream_frame(width, height, lambda x, y: 900 + x)[13:]
    alone = model.run_stream(whole, geometry)
    after_cut = model.run_stream(cut + whole, [(0, 0x018, width), (0, 0x01C, height), (0, model.ADDR_CTRL, 1)])
    assert len(after_cut) == width * height
    assert after_cut == alone


def check_reg_reset_between_copies():
    width, height = 8, 5
    frame = stream_frame(width, height, lambda x, y: 2000 + 40 * x + 300 * (x == 4 and y == 2))
    writes = [(0, 0x018, width), (0, 0x01C, height), (0, model.ADDR_CTRL, 1)]
    changes = [(len(frame), 0x030, 2), (len(frame), 0x034, 1), (len(frame), 0x038, 4),
               (len(frame), model.ADDR_CTRL, 1)]
    stream = frame + frame + frame
    plain = model.run_stream(stream, writes + changes)
    reset = model.run_stream(stream, writes + changes + [(len(frame) + 3, model.REG_RESET, 0)])
    unchanged = model.run_stream(stream, writes)
    size = width * height
    assert plain[size:2 * size] != unchanged[size:2 * size]
    assert reset == plain


CHECKS = [check_isolated_flying, check_residual_weights, check_drop_until_sof, check_reg_reset_between_copies,
          check_flat_plane, check_sloped_plane, check_flying_on_step, check_singular_window, check_residual_wrap]


@pytest.mark.parametrize("check", CHECKS, ids=lambda check: check.__name__)
def test_arithmetic(check):
    check()


def test_wrong_sign_is_caught(monkeypatch):
    monkeypatch.setattr(model, "sign", lambda value: 1 if value < 0 else -1)
    failures = 0
    for check in CHECKS:
        try:
            check()
        except AssertionError:
            failures += 1
    assert failures > 0


def test_wrong_shift_is_caught(monkeypatch):
    monkeypatch.setattr(model, "normalize", lambda magnitude, exponent, shift: (magnitude << exponent) >> (shift + 1))
    with pytest.raises(AssertionError):
        check_flying_on_step()
