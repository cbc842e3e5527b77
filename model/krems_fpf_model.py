import copy
from dataclasses import dataclass, field

RESET_WEIGHTS = [15, 15, 14, 13, 11, 9, 7, 5, 4, 3, 2, 1, 1, 0, 0, 0]

# window index i = 5 * (dx + 2) + (dy + 2), so the five pixels of one column are adjacent
OFFSETS = [(i // 5 - 2, i % 5 - 2) for i in range(25)]
CENTRE = 12

QUOTIENT_LIMIT = 8191


@dataclass
class Settings:
    phase_scale1: int = 6711
    phase_scale2: int = 11185
    frame_width: int = 640
    frame_height: int = 480
    amp_min: int = 16
    min_valid: int = 12
    norm_shift: int = 8
    res_shift: int = 6
    grad_thresh: int = 64
    edge_thresh: int = 32
    fly_thresh: int = 128
    weight: list = field(default_factory=lambda: list(RESET_WEIGHTS))


# register map
ADDR_CTRL = 0x000
ADDR_STATUS = 0x004
ADDR_CONFIG = 0x008
ADDR_WEIGHT = 0x040
# register-port reset as an entry of the write list, outside the address map
REG_RESET = 0xFFFF

SETTING_REGISTERS = {
    0x010: ("phase_scale1", 0xFFFF),
    0x014: ("phase_scale2", 0xFFFF),
    0x018: ("frame_width", 0x3FF),
    0x01C: ("frame_height", 0x3FF),
    0x020: ("amp_min", 0xFFF),
    0x024: ("min_valid", 0x1F),
    0x028: ("norm_shift", 0x1F),
    0x02C: ("res_shift", 0xF),
    0x030: ("grad_thresh", 0xFFFF),
    0x034: ("edge_thresh", 0xFFFF),
    0x038: ("fly_thresh", 0xFFFF),
}

GEOMETRY_RANGE = {"frame_width": (6, 640), "frame_height": (3, 1023)}

STATUS_SOF_ERR = 1
STATUS_EOL_ERR = 2
STATUS_EOF_ERR = 4


def bitlen(value):
    return value.bit_length()


def clamp(value, low, high):
    return max(low, min(high, value))


def sign(value):
    return -1 if value < 0 else 1


# residual

def residual(depth, phase1, phase2, scale1, scale2):
    total = 0
    for phase, scale in ((phase1, scale1), (phase2, scale2)):
        predicted = ((depth * scale) >> 12) % 4096
        error = (phase - predicted) % 4096
        if error >= 2048:
            error -= 4096
        total += abs(error)
    return total


# plane solve

def quotient(numerator, shift, divisor):
    magnitude = ((abs(numerator) >> shift) << 2) // divisor
    return sign(numerator) * min(magnitude, QUOTIENT_LIMIT)


def solve_detail(weights, rel_depth):
    assert len(weights) == 25 and len(rel_depth) == 25
    assert weights[CENTRE] == 0
    s0 = sx = sy = sxx = syy = sxy = sz = sxz = syz = 0
    for (dx, dy), w, d in zip(OFFSETS, weights, rel_depth):
        s0 += w
        sx += w * dx
        sy += w * dy
        sxx += w * dx * dx
        syy += w * dy * dy
        sxy += w * dx * dy
        sz += w * d
        sxz += w * dx * d
        syz += w * dy * d

    c11 = syy * s0 - sy * sy
    c12 = sx * sy - sxy * s0
    c13 = sxy * sy - syy * sx
    c22 = sxx * s0 - sx * sx
    c23 = sxy * sx - sxx * sy
    c33 = sxx * syy - sxy * sxy
    det = sxx * c11 + sxy * c12 + sx * c13

    na = c11 * sxz + c12 * syz + c13 * sz
    nb = c12 * sxz + c22 * syz + c23 * sz
    nc = c13 * sxz + c23 * syz + c33 * sz

    shift = max(0, bitlen(det) - 14)
    divisor = det >> shift
    singular = det == 0
    # a singular solve reports the plane (0, 0, 0), which is also what the next pass starts from
    if singular:
        a = b = c = 0
    else:
        a = quotient(na, shift, divisor)
        b = quotient(nb, shift, divisor)
        c = quotient(nc, shift, divisor)

    return {
        "S0": s0, "Sx": sx, "Sy": sy, "Sxx": sxx, "Syy": syy, "Sxy": sxy,
        "Sz": sz, "Sxz": sxz, "Syz": syz,
        "C11": c11, "C12": c12, "C13": c13, "C22": c22, "C23": c23, "C33": c33,
        "det": det, "NA": na, "NB": nb, "NC": nc, "e": shift, "dn": divisor,
        "singular": singular, "a": a, "b": b, "c": c,
    }


def solve(weights, rel_depth):
    detail = solve_detail(weights, rel_depth)
    return (detail["singular"], detail["a"], detail["b"], detail["c"])


# window classification

def normalize(magnitude, exponent, norm_shift):
    return (magnitude << exponent) >> norm_shift


def pass_weights(plane, valid, rel_depth, qres, exponent, settings):
    _, a, b, c = plane
    weights = []
    for i, (dx, dy) in enumerate(OFFSETS):
        if i == CENTRE or not valid[i]:
            weights.append(0)
            continue
        plane_residual = 4 * rel_depth[i] - (a * dx + b * dy + c)
        index = normalize(abs(plane_residual), exponent, settings.norm_shift)
        index = min(15, index + (qres[i] >> settings.res_shift))
        weights.append(settings.weight[index])
    return weights


def classify_window(pixels, settings):
    valid = [bool(pixel[0]) for pixel in pixels]
    depth_centre = pixels[CENTRE][1]
    amplitude_centre = pixels[CENTRE][2]
    rel_depth = [clamp(pixel[1] - depth_centre, -2048, 2047) for pixel in pixels]
    qres = [pixel[3] for pixel in pixels]
    exponent = bitlen(amplitude_centre)
    nvalid = sum(1 for i in range(25) if i != CENTRE and valid[i])

    def norm(magnitude):
        return normalize(magnitude, exponent, settings.norm_shift)

    # screen
    screen_weights = [1 if valid[i] and i != CENTRE else 0 for i in range(25)]
    plane0 = solve(screen_weights, rel_depth)
    _, a0, b0, c0 = plane0
    candidate = norm(abs(a0) + abs(b0)) > settings.grad_thresh or norm(abs(c0)) > settings.edge_thresh

    # reweighted passes
    weights1 = pass_weights(plane0, valid, rel_depth, qres, exponent, settings)
    plane1 = solve(weights1, rel_depth)
    weights2 = pass_weights(plane1, valid, rel_depth, qres, exponent, settings)
    plane2 = solve(weights2, rel_depth)
    c2 = plane2[3]
    t = norm(abs(c2))

    # class
    output_depth = depth_centre
    if not valid[CENTRE] or nvalid < settings.min_valid or plane0[0]:
        cls = 3
    elif not candidate:
        cls = 0
    elif plane1[0] or plane2[0]:
        cls = 3
    elif t <= settings.edge_thresh:
        cls = 0
    elif t <= settings.fly_thresh:
        cls = 1
    else:
        cls = 2
        output_depth = clamp(depth_centre + ((c2 + 2) >> 2), 0, 16383)

    return {
        "p": exponent,
        "nvalid": nvalid,
        "rel_depth": rel_depth,
        "qres": qres,
        "plane0": plane0,
        "candidate": candidate,
        "weights1": weights1,
        "plane1": plane1,
        "weights2": weights2,
        "plane2": plane2,
        "t": t,
        "cls": cls,
        "depth": output_depth,
        "amplitude": amplitude_centre,
    }


# registers

class RegisterFile:
    def __init__(self):
        self.settings = Settings()
        self.commit = False
        self.status = 0

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            if data & 1:
                self.commit = True
            return "OKAY"
        if address == ADDR_STATUS:
            self.status &= ~data & 7
            return "OKAY"
        if address == ADDR_CONFIG:
            return "SLVERR"
        if address in SETTING_REGISTERS:
            name, mask = SETTING_REGISTERS[address]
            if self.commit:
                return "SLVERR"
            value = data & mask
            if name in GEOMETRY_RANGE:
                low, high = GEOMETRY_RANGE[name]
                if not low <= value <= high:
                    return "SLVERR"
            setattr(self.settings, name, value)
            return "OKAY"
        if ADDR_WEIGHT <= address < ADDR_WEIGHT + 64:
            if self.commit:
                return "SLVERR"
            self.settings.weight[(address - ADDR_WEIGHT) // 4] = data & 0xF
            return "OKAY"
        return "DECERR"


# stream

class Frame:
    def __init__(self, settings, first_index):
        self.settings = settings
        self.width = settings.frame_width
        self.height = settings.frame_height
        self.first_index = first_index
        self.samples = []

    def window(self, line, column):
        amp_min = self.settings.amp_min
        pixels = []
        for dx, dy in OFFSETS:
            x = column + dx
            y = line + dy
            if 0 <= x < self.width and 0 <= y < self.height:
                depth, amplitude, qres = self.samples[y * self.width + x]
                pixels.append((amplitude >= amp_min, depth, amplitude, qres))
            else:
                pixels.append((False, 0, 0, 0))
        return pixels


def run_stream_detail(pixels, writes):
    """Returns (outputs, responses, status): one dict per output pixel, the
    response of every register write, and the final STATUS bits. The stream
    starts from a core reset, so pixels ahead of the first in_sof are dropped.
    A write whose address is REG_RESET resets the register port and has no
    response."""
    registers = RegisterFile()
    schedule = sorted(range(len(writes)), key=lambda k: writes[k][0])
    schedule = [writes[k] for k in schedule]
    responses = []
    next_write = 0
    frames = []
    frame = None
    first_frame = True
    line = column = 0
    release_index = None
    waiting = True

    for index, pixel in enumerate(pixels):
        # the commit stays pending until the first window of its frame is issued
        if release_index is not None and index > release_index:
            registers.commit = False
            release_index = None

        while next_write < len(schedule) and schedule[next_write][0] <= index:
            _, address, data = schedule[next_write]
            if address == REG_RESET:
                registers.settings = Settings()
                registers.commit = False
                release_index = None
            else:
                responses.append(registers.write(address, data))
            next_write += 1

        sof, eol, eof, depth, amplitude, phase1, phase2 = pixel
        if waiting:
            if not sof:
                continue
            waiting = False
        if line == 0 and column == 0:
            if registers.commit or first_frame:
                shadow = copy.deepcopy(registers.settings)
                first_frame = False
                if registers.commit:
                    width = shadow.frame_width
                    release_index = index + 2 * width + 2
            else:
                shadow = frame.settings
            frame = Frame(shadow, index)
            frames.append(frame)

        width = frame.width
        height = frame.height
        expect_sof = line == 0 and column == 0
        expect_eol = column == width - 1
        expect_eof = expect_eol and line == height - 1
        if bool(sof) != expect_sof:
            registers.status |= STATUS_SOF_ERR
        if bool(eol) != expect_eol:
            registers.status |= STATUS_EOL_ERR
        if bool(eof) != expect_eof:
            registers.status |= STATUS_EOF_ERR

        settings = frame.settings
        qres = residual(depth, phase1, phase2, settings.phase_scale1, settings.phase_scale2)
        frame.samples.append((depth, amplitude, qres))

        column += 1
        if column == width:
            column = 0
            line += 1
            if line == height:
                line = 0

    if line != 0 or column != 0:
        raise ValueError("stream ends inside a frame, so its last windows are never issued")
    while next_write < len(schedule):
        _, address, data = schedule[next_write]
        if address != REG_RESET:
            responses.append(registers.write(address, data))
        next_write += 1

    outputs = []
    for number, frame in enumerate(frames):
        for y in range(frame.height):
            for x in range(frame.width):
                result = classify_window(frame.window(y, x), frame.settings)
                result["frame"] = number
                result["line"] = y
                result["column"] = x
                result["sof"] = int(y == 0 and x == 0)
                result["eol"] = int(x == frame.width - 1)
                result["eof"] = int(x == frame.width - 1 and y == frame.height - 1)
                outputs.append(result)
    return outputs, responses, registers.status


def run_stream(pixels, writes):
    outputs, _, _ = run_stream_detail(pixels, writes)
    return [(o["sof"], o["eol"], o["eof"], o["depth"], o["amplitude"], o["cls"]) for o in outputs]
