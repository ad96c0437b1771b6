# ===========================================================================
# bse_model.py : bit-exact reference model of the beam search engine
# ===========================================================================
import numpy as np

BEATS = 1024
PANELS = 4
ANTENNAS = 16
RES = 256
SUBBANDS = 16
SECTORS = 16
PICKS = 4
BEAMS = 128
WORDS = 256
RESULTS = 8
HISTORY_ENTRIES = 64


# ---------------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------------
def power_format(value):
    length = value.bit_length()
    if length <= 26:
        return value
    shift = length - 26
    return (shift << 26) | (value >> shift)


def power_value(word):
    return (word & 0x3FFFFFF) << (word >> 26)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def unpack_lanes(word, count):
    real = np.zeros(count, dtype=np.int64)
    imag = np.zeros(count, dtype=np.int64)
    for lane in range(count):
        field = (word >> (16 * lane)) & 0xFFFF
        real[lane] = signed8(field >> 8)
        imag[lane] = signed8(field)
    return real, imag


def pack_lanes(real, imag):
    word = 0
    for lane in range(len(real)):
        field = ((int(real[lane]) & 0xFF) << 8) | (int(imag[lane]) & 0xFF)
        word |= field << (16 * lane)
    return word


def result_beat(power, beam, subband, sequence, rank):
    return (power
            | (beam << 32)
            | (subband << 40)
            | ((sequence & 0xFF) << 48)
            | (rank << 56))


def history_word(power, beam, subband):
    return (beam << 25) | (subband << 21) | (power >> 11)


# ---------------------------------------------------------------------------
# Snapshot
# ---------------------------------------------------------------------------
class Snapshot:
    """1,024 beats of tdata with tuser; beat i is RE i/4 of panel i%4."""

    def __init__(self, tdata, tuser):
        assert len(tdata) == BEATS and len(tuser) == BEATS
        self.tdata = list(tdata)
        self.tuser = list(tuser)
        self.real = np.zeros((RES, PANELS, ANTENNAS), dtype=np.int64)
        self.imag = np.zeros((RES, PANELS, ANTENNAS), dtype=np.int64)
        for beat, word in enumerate(self.tdata):
            real, imag = unpack_lanes(word, ANTENNAS)
            self.real[beat // 4, beat % 4] = real
            self.imag[beat // 4, beat % 4] = imag

    def exponents(self):
        return [self.tuser[64 * subband] & 0xF for subband in range(SUBBANDS)]


# ---------------------------------------------------------------------------
# Coarse stage
# ---------------------------------------------------------------------------
def rotation(power):
    """(-j)^power as (real, imag)."""
    return [(1, 0), (0, -1), (-1, 0), (0, 1)][power % 4]


def dft_panel(real, imag):
    """4x4 DFT of one RE of one panel, 16 antennas in, 16 sectors out."""
    out_real = np.zeros(SECTORS, dtype=np.int64)
    out_imag = np.zeros(SECTORS, dtype=np.int64)
    for u in range(4):
        for v in range(4):
            sum_real = 0
            sum_imag = 0
            for m in range(4):
                for n in range(4):
                    rot_real, rot_imag = rotation(u * m + v * n)
                    x_real = int(real[4 * m + n])
                    x_imag = int(imag[4 * m + n])
                    sum_real += x_real * rot_real - x_imag * rot_imag
                    sum_imag += x_real * rot_imag + x_imag * rot_real
            out_real[4 * u + v] = sum_real
            out_imag[4 * u + v] = sum_imag
    return out_real, out_imag


def dft_matrix():
    """Complex 16x16 matrix with X = M x, used for speed."""
    matrix_real = np.zeros((SECTORS, ANTENNAS), dtype=np.int64)
    matrix_imag = np.zeros((SECTORS, ANTENNAS), dtype=np.int64)
    for u in range(4):
        for v in range(4):
            for m in range(4):
                for n in range(4):
                    rot_real, rot_imag = rotation(u * m + v * n)
                    matrix_real[4 * u + v, 4 * m + n] = rot_real
                    matrix_imag[4 * u + v, 4 * m + n] = rot_imag
    return matrix_real, matrix_imag


DFT_REAL, DFT_IMAG = dft_matrix()


def panel_powers(snapshot):
    """Panel power [panel][subband][sector], 28 bits each."""
    x_real = snapshot.real
    x_imag = snapshot.imag
    dft_real = (np.einsum('sa,rpa->rps', DFT_REAL, x_real)
                - np.einsum('sa,rpa->rps', DFT_IMAG, x_imag))
    dft_imag = (np.einsum('sa,rpa->rps', DFT_REAL, x_imag)
                + np.einsum('sa,rpa->rps', DFT_IMAG, x_real))
    assert np.all(np.abs(dft_real) < 4096) and np.all(np.abs(dft_imag) < 4096)
    energy = dft_real * dft_real + dft_imag * dft_imag
    energy = energy.reshape(SUBBANDS, 16, PANELS, SECTORS).sum(axis=1)
    powers = np.transpose(energy, (1, 0, 2))
    assert np.all(powers < (1 << 28))
    return powers


def sector_table(snapshot):
    """F(sum * 2^(2e)) at address {b, s}."""
    powers = panel_powers(snapshot)
    exponents = snapshot.exponents()
    table = [0] * (SUBBANDS * SECTORS)
    for subband in range(SUBBANDS):
        for sector in range(SECTORS):
            total = int(powers[:, subband, sector].sum())
            assert total < (1 << 30)
            table[16 * subband + sector] = power_format(total << (2 * exponents[subband]))
    return table


def pick(table, exponents):
    """Four (sector, subband, exponent), strongest first."""
    best = []
    for sector in range(SECTORS):
        best_subband = 0
        for subband in range(1, SUBBANDS):
            if table[16 * subband + sector] > table[16 * best_subband + sector]:
                best_subband = subband
        best.append((table[16 * best_subband + sector], sector, best_subband))
    best.sort(key=lambda item: (-item[0], item[1]))
    return [(sector, subband, exponents[subband]) for _, sector, subband in best[:PICKS]]


# ---------------------------------------------------------------------------
# Fine stage
# ---------------------------------------------------------------------------
class Weights:
    """Weight tables of the four partitions, 256 words of 128 bits each."""

    def __init__(self, words=None):
        self.words = [[0] * WORDS for _ in range(PANELS)] if words is None else \
            [list(table) for table in words]

    def copy(self):
        return Weights(self.words)

    def write(self, partition, address, word):
        self.words[partition][address] = word

    def beam(self, partition, beam):
        """16 complex weights of one beam in one partition."""
        low_real, low_imag = unpack_lanes(self.words[partition][2 * beam], 8)
        high_real, high_imag = unpack_lanes(self.words[partition][2 * beam + 1], 8)
        return np.concatenate([low_real, high_real]), np.concatenate([low_imag, high_imag])


def beam_accumulator(snapshot, weights, beam, subband):
    """48-bit sum of |Y|^2 over the 16 REs of a subband."""
    total = 0
    for re_index in range(16 * subband, 16 * subband + 16):
        sum_real = 0
        sum_imag = 0
        for panel in range(PANELS):
            w_real, w_imag = weights.beam(panel, beam)
            x_real = snapshot.real[re_index, panel]
            x_imag = snapshot.imag[re_index, panel]
            partial_real = int(np.sum(w_real * x_real - w_imag * x_imag))
            partial_imag = int(np.sum(w_real * x_imag + w_imag * x_real))
            assert -(1 << 20) <= partial_real < (1 << 20)
            assert -(1 << 20) <= partial_imag < (1 << 20)
            sum_real += partial_real
            sum_imag += partial_imag
        total += sum_real * sum_real + sum_imag * sum_imag
    assert total < (1 << 48)
    return total


def fine_beams(snapshot, weights, picks):
    """(power F, beam, subband, accumulator) for the 32 beams of the picks."""
    beams = []
    for sector, subband, exponent in picks:
        for fine in range(8):
            beam = 8 * sector + fine
            accumulator = beam_accumulator(snapshot, weights, beam, subband)
            power = power_format(accumulator << (2 * exponent))
            beams.append((power, beam, subband, accumulator))
    return beams


def rank(beams):
    return sorted(beams, key=lambda item: (-item[0], item[1]))[:RESULTS]


# ---------------------------------------------------------------------------
# One snapshot end to end
# ---------------------------------------------------------------------------
class Search:
    """Everything the engine produces for one complete snapshot."""

    def __init__(self, snapshot, weights, sequence):
        self.sequence = sequence & 0xFF
        self.exponents = snapshot.exponents()
        self.table = sector_table(snapshot)
        self.picks = pick(self.table, self.exponents)
        self.beams = fine_beams(snapshot, weights, self.picks)
        self.ranked = rank(self.beams)
        self.beats = [result_beat(power, beam, subband, self.sequence, index)
                      for index, (power, beam, subband, _) in enumerate(self.ranked)]
        self.entry = 0
        for index, (power, beam, subband, _) in enumerate(self.ranked):
            self.entry |= history_word(power, beam, subband) << (32 * index)


# ---------------------------------------------------------------------------
# Engine: ingest framing, counters, history
# ---------------------------------------------------------------------------
class Engine:
    """Core domain state seen through the ports and registers."""

    def __init__(self, weights):
        self.weights = weights.copy()
        self.history = [None] * HISTORY_ENTRIES
        self.searches = []
        self.core_reset()

    def core_reset(self):
        self.count = 0
        self.dropping = False
        self.beats = []
        self.users = []
        self.sequence = 0
        self.completed = 0
        self.discarded = 0
        self.hist_count = 0
        self.last_table = None

    def beat(self, tdata, tuser, tlast):
        """One accepted beat. Returns the Search of a complete snapshot, else None."""
        if self.dropping:
            if tlast:
                self.dropping = False
            return None

        self.beats.append(tdata)
        self.users.append(tuser)
        index = self.count
        self.count += 1

        if tlast:
            self.count = 0
            beats, users = self.beats, self.users
            self.beats, self.users = [], []
            if index == BEATS - 1:
                return self.complete(Snapshot(beats, users))
            self.discarded = (self.discarded + 1) & 0xFF
            return None

        if index == BEATS - 1:
            self.count = 0
            self.beats, self.users = [], []
            self.dropping = True
            self.discarded = (self.discarded + 1) & 0xFF
        return None

    def complete(self, snapshot):
        search = Search(snapshot, self.weights, self.sequence)
        self.sequence = (self.sequence + 1) & 0xFF
        self.completed = (self.completed + 1) & 0xFF
        self.last_table = search.table
        self.history[search.sequence % HISTORY_ENTRIES] = search.entry
        self.hist_count = (self.hist_count + 1) & 0xFFFF
        self.searches.append(search)
        return search

    def status(self):
        return (self.completed << 8) | (self.discarded << 16)


# ---------------------------------------------------------------------------
# Self-check against plain complex arithmetic
# ---------------------------------------------------------------------------
def self_check(seed=1):
    rng = np.random.default_rng(seed)

    for value in [0, 1, (1 << 26) - 1, 1 << 26, (1 << 26) + 1, (1 << 78) - 1, 12345 << 40]:
        word = power_format(value)
        assert word < (1 << 32)
        assert power_value(word) <= value < power_value(word) + (1 << max(0, value.bit_length() - 26))
    values = sorted(int(v) << int(s) for v, s in zip(rng.integers(0, 1 << 40, 200),
                                                       rng.integers(0, 30, 200)))
    formats = [power_format(v) for v in values]
    assert formats == sorted(formats)

    real = rng.integers(-128, 128, ANTENNAS)
    imag = rng.integers(-128, 128, ANTENNAS)
    fast_real = DFT_REAL @ real - DFT_IMAG @ imag
    fast_imag = DFT_REAL @ imag + DFT_IMAG @ real
    slow_real, slow_imag = dft_panel(real, imag)
    assert np.array_equal(fast_real, slow_real) and np.array_equal(fast_imag, slow_imag)
    spectrum = np.fft.fft2((real + 1j * imag).reshape(4, 4)).reshape(16)
    assert np.allclose(spectrum.real, slow_real) and np.allclose(spectrum.imag, slow_imag)

    word = int(rng.integers(0, 1 << 62)) | (int(rng.integers(0, 1 << 62)) << 64)
    lane_real, lane_imag = unpack_lanes(word, 8)
    assert pack_lanes(lane_real, lane_imag) == word

    tdata = [int.from_bytes(rng.bytes(32), 'little') for _ in range(BEATS)]
    tuser = [int(v) for v in rng.integers(0, 16, BEATS)]
    snapshot = Snapshot(tdata, tuser)
    weights = Weights([[int.from_bytes(rng.bytes(16), 'little') for _ in range(WORDS)]
                       for _ in range(PANELS)])
    search = Search(snapshot, weights, 5)

    samples = snapshot.real + 1j * snapshot.imag
    for sector, subband, exponent in search.picks:
        for fine in range(8):
            beam = 8 * sector + fine
            coefficients = np.array([weights.beam(p, beam)[0] + 1j * weights.beam(p, beam)[1]
                                     for p in range(PANELS)])
            block = samples[16 * subband:16 * subband + 16]
            combined = np.einsum('rpa,pa->r', block, coefficients)
            expected = int(round(float(np.sum(np.abs(combined) ** 2))))
            assert expected == beam_accumulator(snapshot, weights, beam, subband)

    for sector in range(SECTORS):
        column = [search.table[16 * b + sector] for b in range(SUBBANDS)]
        best = max(column)
        chosen = [p for p in search.picks if p[0] == sector]
        for picked in chosen:
            assert column[picked[1]] == best and column.index(best) == picked[1]
    picked_sectors = [p[0] for p in search.picks]
    picked_best = [max(search.table[16 * b + s] for b in range(SUBBANDS)) for s in picked_sectors]
    for sector in range(SECTORS):
        if sector in picked_sectors:
            continue
        strength = max(search.table[16 * b + sector] for b in range(SUBBANDS))
        for other, other_strength in zip(picked_sectors, picked_best):
            assert strength < other_strength or (strength == other_strength and other < sector)

    tied = [(7, 40, 0, 0), (9, 41, 0, 0), (7, 12, 0, 0), (9, 3, 0, 0)]
    assert [beam for _, beam, _, _ in rank(tied)] == [3, 41, 12, 40]
    flat = [0] * (SUBBANDS * SECTORS)
    for sector in (9, 5, 3, 12, 14):
        flat[16 * 2 + sector] = 100
        flat[16 * 6 + sector] = 100
    assert pick(flat, list(range(16))) == [(3, 2, 2), (5, 2, 2), (9, 2, 2), (12, 2, 2)]

    previous = None
    for beat_index, beat in enumerate(search.beats):
        assert (beat >> 56) & 7 == beat_index and (beat >> 48) & 0xFF == 5
        key = (-(beat & 0xFFFFFFFF), (beat >> 32) & 0x7F)
        assert previous is None or previous < key
        previous = key
    return True


if __name__ == '__main__':
    self_check()
    print('bse_model self-check passed')
