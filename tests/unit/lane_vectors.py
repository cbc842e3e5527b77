"""Window records for the lane testbench, computed with the reference model.

Usage: lane_vectors.py OUTPUT [COUNT] [SEED], or lane_vectors.py OUTPUT --cases FOLDER to convert
the windows of the unit test case folder. Each output line is one record in hex, most significant field first:
pad(1), settings, flags(3), pixels(25 x 40), candidate(1), planes 0 to 2 (43 each),
class(2), depth(14), amplitude(12).
"""
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import krems_fpf_model as model  # noqa: E402


def pack(fields):
    value = 0
    for width, field in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def plane_bits(plane):
    singular, a, b, c = plane
    return [(1, int(singular)), (14, a), (14, b), (14, c)]


def settings_fields(settings):
    weights = 0
    for index, weight in enumerate(settings.weight):
        weights |= weight << (4 * index)
    return [(5, settings.min_valid), (5, settings.norm_shift), (4, settings.res_shift),
            (16, settings.grad_thresh), (16, settings.edge_thresh), (16, settings.fly_thresh),
            (64, weights)]


def record(pixels, flags, settings):
    result = model.classify_window(pixels, settings)
    fields = [(1, 0)] + settings_fields(settings) + [(3, flags)]
    for valid, depth, amplitude, residual in reversed(pixels):
        fields.append((40, (int(valid) << 39) | (depth << 25) | (amplitude << 13) | residual))
    fields.append((1, int(result["candidate"])))
    for name in ("plane0", "plane1", "plane2"):
        fields += plane_bits(result[name])
    fields += [(2, result["cls"]), (14, result["depth"]), (12, result["amplitude"])]
    return pack(fields), result


def window(rng, kind, settings):
    centre = rng.randint(200, 16000)
    slope_x = rng.choice([0, 0, rng.randint(-300, 300), rng.randint(-3000, 3000)])
    slope_y = rng.choice([0, 0, rng.randint(-300, 300), rng.randint(-3000, 3000)])
    noise = rng.choice([0, 1, 4, 20, 200])
    step = rng.choice([0, rng.randint(50, 800), rng.randint(800, 5000)])
    edge = rng.randint(-2, 2)
    pixels = []
    for index in range(25):
        dx, dy = model.OFFSETS[index]
        depth = centre + (slope_x * dx + slope_y * dy) // 4 + rng.randint(-noise, noise)
        if kind == "edge" and dx + (dy if rng.random() < 0.5 else 0) > edge:
            depth += step
        depth = min(16383, max(0, depth))
        amplitude = rng.choice([0, 5, 40, 300, 2000, 4095, rng.randint(0, 4095)])
        residual = rng.choice([0, 0, 30, 200, rng.randint(0, 4096)])
        pixels.append([True, depth, amplitude, residual])
    if kind in ("flying", "edge") and rng.random() < 0.7:
        pixels[model.CENTRE][1] = min(16383, max(0, centre + rng.randint(-6000, 6000)))
    if kind == "random":
        for pixel in pixels:
            pixel[1] = rng.randint(0, 16383)
    if kind == "sparse":
        for pixel in pixels:
            pixel[0] = rng.random() < 0.45
    if kind == "border":
        side = rng.choice(["left", "right", "top", "bottom"])
        cut = rng.randint(1, 2)
        for index, pixel in enumerate(pixels):
            dx, dy = model.OFFSETS[index]
            outside = {"left": dx < -2 + cut, "right": dx > 2 - cut,
                       "top": dy < -2 + cut, "bottom": dy > 2 - cut}[side]
            if outside:
                pixel[:] = [False, 0, 0, 0]
    for pixel in pixels:
        if pixel[0]:
            pixel[0] = pixel[2] >= settings.amp_min
    return [tuple(pixel) for pixel in pixels]


def words(path):
    lines = pathlib.Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def plane_from_word(word):
    def signed(value):
        return value - (1 << 14) if value & (1 << 13) else value
    return (bool(word >> 56 & 1), signed(word >> 42 & 0x3FFF), signed(word >> 28 & 0x3FFF), signed(word >> 14 & 0x3FFF))


def convert(folder, output):
    window_words = words(folder / "windows.hex")
    expect_words = words(folder / "expect.hex")
    lines = []
    for number in range(len(window_words) // 27):
        block = window_words[27 * number:27 * number + 27]
        expect = expect_words[8 * number:8 * number + 8]
        control = block[25]
        settings = model.Settings(
            norm_shift=control >> 59 & 0x1F, res_shift=control >> 55 & 0xF, edge_thresh=control >> 39 & 0xFFFF,
            fly_thresh=control >> 23 & 0xFFFF, grad_thresh=control >> 7 & 0xFFFF, min_valid=control & 0x1F,
            weight=[block[26] >> (4 * index) & 0xF for index in range(16)])
        pixels = [(word >> 39 & 1, word >> 25 & 0x3FFF, word >> 13 & 0xFFF, word & 0x1FFF) for word in block[:25]]
        value, result = record(pixels, number % 8, settings)
        stored = (plane_from_word(expect[0]), plane_from_word(expect[2]), plane_from_word(expect[3]))
        computed = (result["plane0"], result["plane1"], result["plane2"])
        if (stored != computed or bool(expect[1] & 1) != result["candidate"]
                or expect[5] != (result["cls"] << 16 | result["depth"])):
            raise ValueError(f"window {number}: expected words differ from the model")
        lines.append(f"{value:0322x}")
    output.write_text("\n".join(lines) + "\n")


def main():
    output = pathlib.Path(sys.argv[1])
    if len(sys.argv) > 3 and sys.argv[2] == "--cases":
        convert(pathlib.Path(sys.argv[3]), output)
        return
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 400
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    lines = []
    settings = model.Settings()
    kinds = ["plane", "edge", "flying", "random", "sparse", "border"]
    for number in range(count):
        if number % 50 == 0 and number:
            settings = model.Settings(
                min_valid=rng.randint(0, 24), norm_shift=rng.choice([0, 4, 8, 12, 20, 31]),
                res_shift=rng.randint(0, 15), grad_thresh=rng.choice([0, 16, 64, 1000]),
                edge_thresh=rng.choice([0, 8, 32, 300]), fly_thresh=rng.choice([0, 64, 128, 2000]),
                weight=[rng.randint(0, 15) for _ in range(16)])
        pixels = window(rng, rng.choice(kinds), settings)
        value, _ = record(pixels, rng.randint(0, 7), settings)
        lines.append(f"{value:0322x}")
    output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
