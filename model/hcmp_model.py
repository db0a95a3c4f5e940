# Kurtatsch-HCMP reference model

from collections import deque
from multiprocessing import Pool

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# block sizes
LANES = 8
PIXELS = 8
NPIX = LANES * PIXELS
BINS = 256
BANK_WORDS = 64

# pixel pipeline
QUEUE_DEPTH = 8
RESCAN_CYCLES = 66
MAX_EXPONENT = 15
DIE_RESPONSE = 2

# Raise the hold flag above two entries with the event in P1. A level of 3 drops
# one event per rescan at full rate with every event passing.
HOLD_LEVEL = 2

# rescan states
IDLE = 0
PENDING = 1
RUNNING = 2


class ModelError(Exception):
    pass


class LineSettings:
    WORD_NAMES = ("ctrl", "exposure", "budget", "seed", "test",
                  "rate", "peak", "step", "share", "width", "rate_mask", "defy")

    def __init__(self, exposure, budget=0x3FFFF, seed=0, long_range=False,
                 pass_all=False, depth=0, rate=0x10000, peak=0, step=0,
                 share=0, width=0, rate_mask=0, defy=0):
        self.ctrl = 2 if long_range else 0
        self.exposure = exposure & 0xFFFFF
        self.budget = budget & 0x3FFFF
        self.seed = seed & MASK32
        self.test = (1 if pass_all else 0) | ((depth & 7) << 4)
        self.rate = rate
        self.peak = peak & 0xFF
        self.step = step & 0xFF
        self.share = share
        self.width = width & 0xFF
        self.rate_mask = rate_mask
        self.defy = defy & 0xFF
        if exposure != self.exposure or budget != self.budget:
            raise ValueError("exposure or budget out of range")
        if not 0 <= rate <= 0x10000 or not 0 <= share <= 256:
            raise ValueError("die rate or share out of range")
        if not 0 <= rate_mask <= 7:
            raise ValueError("die rate mask out of range")

    @property
    def long_range(self):
        return (self.ctrl >> 1) & 1 == 1

    @property
    def pass_all(self):
        return self.test & 1 == 1

    @property
    def depth(self):
        return (self.test >> 4) & 7

    @property
    def threshold(self):
        return (1 << (16 - self.depth)) - 16

    @property
    def ceiling(self):
        return (1 << (16 - self.depth)) - 1

    def words(self):
        values = [getattr(self, name) for name in self.WORD_NAMES]
        return values + [0] * (16 - len(values))

    def replace(self, **changes):
        fields = dict(exposure=self.exposure, budget=self.budget,
                      seed=self.seed, long_range=self.long_range,
                      pass_all=self.pass_all, depth=self.depth,
                      rate=self.rate, peak=self.peak, step=self.step,
                      share=self.share, width=self.width,
                      rate_mask=self.rate_mask, defy=self.defy)
        fields.update(changes)
        return LineSettings(**fields)


def xorshift32(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def xorshift64(x):
    x ^= (x << 13) & MASK64
    x ^= x >> 7
    x ^= (x << 17) & MASK64
    return x


class LaneRandom:

    def __init__(self, seed, lane, windows):
        self.generators = [((seed & MASK32) << 32) | ((windows & 0xFFFFFF) << 8)
                           | ((lane & 7) << 5) | (index << 3) | 7 for index in range(3)]
        self.thin = [[] for _ in range(PIXELS)]
        self.rounding = [[] for _ in range(PIXELS)]

    def extend(self, cycles):
        g0, g1, g2 = self.generators
        while len(self.thin[0]) < cycles:

            # split R(m) into the pixels' fields
            word = (g2 << 128) | (g1 << 64) | g0
            for pixel in range(PIXELS):
                field = word >> (24 * pixel)
                self.thin[pixel].append(field & 0x7FFF)
                self.rounding[pixel].append((field >> 15) & 0xF)

            g0 = xorshift64(g0)
            g1 = xorshift64(g1)
            g2 = xorshift64(g2)
        self.generators = [g0, g1, g2]


class PixelDie:

    def __init__(self, pixel, die_seed):
        state = (die_seed ^ ((pixel + 1) * 0x9E3779B9)) & MASK32
        self.state = state if state else 1
        self.pixel = pixel
        self.configure(LineSettings(0, rate=0))

    def configure(self, settings):
        self.rate = settings.rate >> (self.pixel & settings.rate_mask)
        self.share = settings.share
        self.width = settings.width
        self.peak = (settings.peak + self.pixel * settings.step) & 0xFF

    def drive(self):
        a = xorshift32(self.state)
        b = xorshift32(a)
        self.state = b
        if (a & 0xFFFF) >= self.rate:
            return None
        if ((a >> 16) & 0xFF) < self.share:
            return (self.peak + (b & self.width)) & 0xFF
        return (b >> 8) & 0xFF


class PixelResult:

    def __init__(self, pixel):
        self.pixel = pixel
        self.counts = None
        self.exponent = 0
        self.maximum = 0
        self.driven = 0
        self.arrived = [0] * BINS
        self.passed = 0
        self.drops = 0
        self.rescans = 0
        self.saturated = False
        self.requests = []
        self.rescan_starts = []
        self.rescan_maxima = []
        self.end = 0


class Pixel:

    def __init__(self, pixel, settings, thin, rounding):
        self.window = settings.exposure
        self.pass_all = settings.pass_all
        self.threshold = settings.threshold
        self.ceiling = settings.ceiling
        self.thin = thin
        self.rounding = rounding
        self.result = PixelResult(pixel)

        # bank and pixel registers
        self.bank = [0] * BINS
        self.exponent = 0
        self.maximum = 0

        # event stages (bins), P3 read data and P4 word
        self.p0 = None
        self.p1 = None
        self.p2 = None
        self.p3 = None
        self.p3_read = None
        self.p4 = None
        self.after_p4 = None
        self.queue = deque()
        self.old_entries = 0

        # rescan
        self.rescan = IDLE
        self.rescan_start = 0
        self.rescan_read = None
        self.rescan_halved = None

        # hold flag and gate
        self.hold = False
        self.gate = self.window == 0

    def idle(self):
        return (self.p0 is None and self.p1 is None and self.p2 is None
                and self.p3 is None and self.p4 is None and not self.queue
                and self.rescan == IDLE)

    def clock(self, n, event):
        result = self.result
        queue = self.queue

        # start the rescan once the pipe and old entries are empty
        if (self.rescan == PENDING and self.p2 is None and self.p3 is None
                and self.p4 is None and self.old_entries == 0):
            self.rescan = RUNNING
            self.rescan_start = n
            self.maximum = 0
            self.after_p4 = None
            result.rescans += 1
            result.rescan_starts.append(n)
        offset = n - self.rescan_start if self.rescan == RUNNING else -1

        # hold flag input, before the queue moves
        hold_next = len(queue) + (self.p1 is not None) > HOLD_LEVEL

        # thin the event in P1
        passed = False
        if self.p1 is not None:
            result.arrived[self.p1] += 1
            mask = (1 << self.exponent) - 1
            passed = self.pass_all or (self.thin[n] & mask) == 0
            result.passed += passed

        # choose the event for P2
        # The rescan's last cycle issues as usual, because its last word is
        # written at that edge and the issued event reads a cycle later.
        issue = None
        direct = False
        if self.rescan == RUNNING and offset < RESCAN_CYCLES - 1:
            pass
        elif self.rescan == PENDING:
            if self.old_entries:
                issue = queue.popleft()
                self.old_entries -= 1
        elif queue:
            issue = queue.popleft()
        elif passed:
            issue = self.p1
            direct = True

        # queue the passed event that was not issued
        if passed and not direct:
            if len(queue) == QUEUE_DEPTH and issue is None:
                result.drops += 1
            else:
                queue.append(self.p1)

        # form the new word in P3
        p4_next = None
        if self.p3 is not None:
            address = self.p3 >> 2
            if self.p4 is not None and self.p4[1] == address:
                word = self.p4[2]
            elif self.after_p4 is not None and self.after_p4[0] == address:
                word = self.after_p4[1]
            elif self.p3_read is None:
                raise ModelError("cycle %d: P3 takes a colliding read" % n)
            else:
                word = self.p3_read
            place = self.p3 & 3
            count = word[place]
            if count < self.ceiling:
                count += 1
            elif self.exponent == MAX_EXPONENT:
                result.saturated = True
            else:
                raise ModelError("cycle %d: counter passes its ceiling below e = 15" % n)
            word = word[:place] + (count,) + word[place + 1:]
            p4_next = (self.p3, address, word, count >= self.threshold)

        # bank write in P4, under the counter's mask
        write = None
        request = False
        if self.p4 is not None:
            event_bin, address, word, reached = self.p4
            write = (address, word, event_bin & 3)
            self.maximum = max(self.maximum, word[event_bin & 3])
            if (reached and self.rescan == IDLE
                    and self.exponent < MAX_EXPONENT):
                request = True
                result.requests.append(n)

        # rescan read, halving and write stages
        rescan_halved = None
        if offset >= 0:
            if 2 <= offset <= BANK_WORDS + 1:
                write = (offset - 2, self.rescan_halved, None)
                self.maximum = max(self.maximum, max(self.rescan_halved))
            if 1 <= offset <= BANK_WORDS:
                bits = self.rounding[n]
                rescan_halved = tuple((count >> 1) + (count & (bits >> place) & 1)
                                      for place, count in enumerate(self.rescan_read))

        # bank read and write at edge n + 1
        read_address = None
        if self.p2 is not None:
            read_address = self.p2 >> 2
        elif 0 <= offset < BANK_WORDS:
            read_address = offset
        read_word = None
        if read_address is not None and (write is None or write[0] != read_address):
            base = 4 * read_address
            read_word = tuple(self.bank[base:base + 4])
        if write is not None:
            address, word, place = write
            if place is None:
                self.bank[4 * address:4 * address + 4] = word
            else:
                self.bank[4 * address + place] = word[place]

        # advance the rescan state
        if request:
            self.exponent += 1
            self.rescan = PENDING
            self.old_entries = len(queue)
        elif offset == RESCAN_CYCLES - 1:
            self.rescan = IDLE
            result.rescan_maxima.append((self.maximum, max(self.bank)))
        if offset >= 0:
            self.rescan_read = read_word if offset < BANK_WORDS else None
            self.rescan_halved = rescan_halved

        # advance the event stages
        self.after_p4 = None if self.p4 is None else self.p4[1:3]
        self.p4 = p4_next
        self.p3 = self.p2
        self.p3_read = read_word if self.p2 is not None else None
        self.p2 = issue
        self.p1 = self.p0
        self.p0 = event if 0 <= n < self.window else None

        # gate for cycle n + 1
        self.gate = self.hold or n + 1 >= self.window
        self.hold = hold_next

    def finish(self):
        result = self.result
        result.counts = list(self.bank)
        result.exponent = self.exponent
        result.maximum = self.maximum
        return result


def simulate_pixel(pixel, settings, die, lane_random):
    """Run one pixel through one line from its gate fall and return its result."""
    window = settings.exposure
    thin = lane_random.thin[pixel % PIXELS]
    model = Pixel(pixel, settings, thin, lane_random.rounding[pixel % PIXELS])
    die.configure(settings)
    gates = [True, True, model.gate]
    defy = (settings.defy >> (pixel // PIXELS)) & 1
    n = 0
    while True:
        if n >= len(thin):
            lane_random.extend(n + 1024)

        # drive from the die while any of the last R + 1 gates was low, or in
        # every cycle of the window for a lane whose die ignores its gates
        event = None
        if not all(gates) or (defy and n < window):
            event = die.drive()
            if event is not None and n < window:
                model.result.driven += 1

        model.clock(n, event)
        gates = gates[1:] + [model.gate]
        n += 1
        if n > window + DIE_RESPONSE - 1 and model.idle():
            break
    model.result.end = n
    return model.finish()


def simulate_lane(task):
    """Run one lane's pixels through every line of a case, with the die state carried on."""
    lane, lines, die_seed, resets = task
    dies = [PixelDie(lane * PIXELS + pixel, die_seed) for pixel in range(PIXELS)]
    results = []
    windows = 0
    for index, settings in enumerate(lines):
        if index in resets:
            windows = 0
        lane_random = LaneRandom(settings.seed, lane, windows)
        if settings.exposure:
            windows += 1
        lane_random.extend(settings.exposure + 1024)
        results.append([simulate_pixel(lane * PIXELS + pixel, settings,
                                       dies[pixel], lane_random)
                        for pixel in range(PIXELS)])
    return results


def normalize(counts, exponent, maximum):
    shift = max(0, maximum.bit_length() - 8)
    mantissas = [count >> shift for count in counts]
    return exponent + shift, mantissas


def code_pixel(exponent, mantissas):
    fields = [format(exponent, "05b")]
    for plane in range(7, -1, -1):
        low = 1 << plane
        new = [index for index, mantissa in enumerate(mantissas)
               if low <= mantissa < 2 * low]
        fields.append(format(len(new), "09b"))
        fields.extend(format(index, "08b") for index in new)
        fields.extend(str((mantissa >> plane) & 1) for mantissa in mantissas
                      if mantissa >= 2 * low)
    return "".join(fields)


def pack_line(bits, budget, line_number):
    sent = min(len(bits), budget)
    body = bits[:sent] + "0" * (-sent % 32)
    words = [(0, int(body[start:start + 32], 2))
             for start in range(0, len(body), 32)]
    cut = 1 if len(bits) > budget else 0
    trailer = (cut << 30) | ((line_number & 0xFF) << 20) | sent
    words.append((1, trailer))
    return words


class LineOutput:

    def __init__(self, index, number, settings, pixels):
        self.index = index
        self.number = number
        self.settings = settings
        self.pixels = pixels
        self.coded = [normalize(result.counts, result.exponent, result.maximum)
                      for result in pixels]
        self.pixel_bits = [code_pixel(exponent, mantissas)
                           for exponent, mantissas in self.coded]
        self.bits = "".join(self.pixel_bits)
        self.words = pack_line(self.bits, settings.budget, number)

    @property
    def cycles(self):
        return max(result.end for result in self.pixels)

    @property
    def rescans(self):
        return sum(result.rescans for result in self.pixels)

    @property
    def drops(self):
        return sum(result.drops for result in self.pixels)

    @property
    def saturated(self):
        return any(result.saturated for result in self.pixels)

    @property
    def driven(self):
        return sum(result.driven for result in self.pixels)


def run_case(lines, die_seed, resets=(), workers=1):
    """Run a case. resets holds the line indices that follow a TDC reset."""
    tasks = [(lane, lines, die_seed, tuple(resets)) for lane in range(LANES)]
    if workers > 1:
        with Pool(workers) as pool:
            lanes = pool.map(simulate_lane, tasks)
    else:
        lanes = [simulate_lane(task) for task in tasks]

    outputs = []
    number = 0
    for index, settings in enumerate(lines):
        if index in resets:
            number = 0
        pixels = [result for lane in lanes for result in lane[index]]
        outputs.append(LineOutput(index, number, settings, pixels))
        number += 1
    return outputs
