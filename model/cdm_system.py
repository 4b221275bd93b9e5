import heapq

import cdm_numerics as fixed

SLOT_CYCLES = 288
LANE_OFFSET = 144
LANES = 2
TARGETS = 16
SET_RELEASE = 3 * SLOT_CYCLES + 64
UPDATE_DELAY = SLOT_CYCLES + 200       # descriptor to loop update, estimate
HOST_LATENCY = 40                      # write started to register written, estimate
LOOP_RESET = 0x0302
TIMING_MARGIN = 64                     # cycles kept from every estimated boundary

# register map
CTRL = 0x004
COMMIT = 0x010
LOOP = 0x014
CODE_BASE = 0x020
ENTRY_BASE = 0x100


class Receiver:
    """Cube contents and completion bits of one partition."""

    def __init__(self):
        self.slots = [[None] * 256 for _ in range(8)]
        self.complete = [False] * 8
        self.dropped = 0

    def strobe(self, chirp):
        self.complete[chirp % 8] = False

    def ingest(self, chirp, spectrum, control):
        slot = self.slots[chirp % 8]
        if control["skip"]:
            return
        self.dropped += control["lead"] + control["extra"]
        for b in range(control["restart"]):
            slot[b] = junk(spectrum[b])
        for b in range(256):
            slot[b] = spectrum[b]
        self.complete[chirp % 8] = True

    def window(self, chirp, range_bin):
        bins = fixed.window(self.slots[chirp % 8], range_bin)
        return None if any(v is None for v in bins) else bins


def junk(sample):
    return fixed.from_word(~fixed.to_word(sample) & 0xFFFFFFFF)


class System:
    def __init__(self, case, spectrum_source):
        self.case = case
        self.spectrum_source = spectrum_source
        self.receivers = [Receiver() for _ in range(4)]

        self.entry_ctrl = list(case.entry_ctrl)
        self.entry_slope = list(case.entry_slope)
        self.entry_state = [0] * TARGETS
        self.host_written = [True] * TARGETS

        self.ctrl = 0
        self.shadow_loop = LOOP_RESET
        self.shadow_codes = [0] * 4
        self.active_loop = LOOP_RESET
        self.active_codes = [0] * 4
        self.active_set = 0
        self.set_codes = [[0] * 4, [0] * 4]
        self.last_dispatch = [None, None]
        self.commit_pending = False
        self.chirp_set = {}

        self.cnt_chirps = 0
        self.cnt_skipped = 0
        self.cnt_overruns = 0
        self.blocks = []
        self.updates = []
        self.commits = []
        self.queue = []
        self.sequence = 0

    # EVENT QUEUE
    def post(self, time, kind, *payload):
        heapq.heappush(self.queue, (time, self.sequence, kind, payload))
        self.sequence += 1

    def run(self):
        case = self.case
        self.setup()
        for m in range(case.strobes):
            strobe_time = case.strobe_time(m)
            if m % case.frame_length == 0:
                self.post(strobe_time - case.frame_lead, "frame")
            self.post(strobe_time, "strobe", m)
        for time, address, data in case.events:
            self.post(time + HOST_LATENCY, "host", address, data)
        while self.queue:
            time, _, kind, payload = heapq.heappop(self.queue)
            getattr(self, "on_" + kind)(time, *payload)
        return self

    # HOST REGISTER WRITES
    def setup(self):
        self.write(LOOP, self.case.loop)
        for k in range(4):
            self.write(CODE_BASE + 4 * k, self.case.codes[k])
        self.write(COMMIT, 1)
        self.write(CTRL, self.case.ctrl)

    def write(self, address, data):
        if address == CTRL:
            self.ctrl = data & 3
        elif address == COMMIT and data & 1:
            self.commit_pending = True
        elif address == LOOP:
            self.shadow_loop = data & 0x0F0F
        elif CODE_BASE <= address < CODE_BASE + 16:
            self.shadow_codes[(address - CODE_BASE) // 4] = data
        elif ENTRY_BASE <= address < ENTRY_BASE + 16 * TARGETS:
            entry, field = divmod(address - ENTRY_BASE, 16)
            if field == 0:
                self.entry_ctrl[entry] = data & 0x800000FF
                self.host_written[entry] = True
            elif field == 4:
                self.entry_slope[entry] = data & 0xFFFF
                self.host_written[entry] = True

    def on_host(self, time, address, data):
        self.write(address, data)

    # COMMIT AT FRAME
    def set_free(self, which, time):
        last = self.last_dispatch[which]
        if last is None:
            return True
        if abs(time - last - SET_RELEASE) < TIMING_MARGIN:
            raise RuntimeError(f"set {which} released within {TIMING_MARGIN} cycles of a frame")
        return time - last >= SET_RELEASE

    def on_frame(self, time):
        inactive = 1 - self.active_set
        if self.commit_pending and self.set_free(inactive, time):
            self.active_loop = self.shadow_loop
            self.active_codes = list(self.shadow_codes)
            self.active_set = inactive
            self.set_codes[inactive] = list(self.shadow_codes)
            self.commit_pending = False
            self.commits.append((time, inactive))

    # CHIRP STROBE AND ROUND REQUEST
    def on_strobe(self, time, m):
        self.cnt_chirps += 1
        self.chirp_set[m] = self.active_set
        for rx, receiver in enumerate(self.receivers):
            receiver.strobe(m)
            if m < self.case.nchirps:
                spectrum = self.spectrum_source(rx, m, self.set_codes[self.active_set])
                receiver.ingest(m, spectrum, self.case.spectrum_control(rx, m))
        if m >= 1 and self.ctrl & 1:
            self.request_round(time, m - 1)

    def request_round(self, time, chirp):
        members = [e for e in range(TARGETS) if self.entry_ctrl[e] >> 31]
        if not members:
            return
        if not TIMING_MARGIN // 8 <= time % SLOT_CYCLES < SLOT_CYCLES - TIMING_MARGIN // 8:
            raise RuntimeError(f"strobe at {time} is too close to a lane 0 slot start")
        start = (time // SLOT_CYCLES + 1) * SLOT_CYCLES
        block = {"chirp": chirp, "members": members, "targets": [], "flags": None}
        self.blocks.append(block)
        for k in range(8):
            for lane in range(LANES):
                entry = lane * 8 + k
                if entry in members:
                    dispatch = start + k * SLOT_CYCLES + lane * LANE_OFFSET
                    self.post(dispatch, "dispatch", block, entry)

    # DISPATCH AND FIRST PASS
    def on_dispatch(self, time, block, entry):
        chirp = block["chirp"]
        which = self.chirp_set[chirp]
        codes = list(self.set_codes[which])
        self.last_dispatch[which] = time
        self.host_written[entry] = False
        range_bin = self.entry_ctrl[entry] & 0xFF
        slope = self.entry_slope[entry]

        target = {"entry": entry, "slope1": slope, "codes": codes, "samples": [],
                  "flags": [], "peaks": []}
        for receiver in self.receivers:
            bins = receiver.window(chirp, range_bin)
            flag = not receiver.complete[chirp % 8]
            samples = None if bins is None else fixed.time_samples(bins)
            target["samples"].append(samples)
            target["flags"].append(flag)
            target["peaks"].append(None if samples is None
                                   else fixed.kept_bins(samples, slope, codes))
        if block["flags"] is None:
            block["flags"] = list(target["flags"])
        block["targets"].append(target)
        self.post(time + UPDATE_DELAY, "update", block, target)

    # LOOP UPDATE AND SECOND PASS
    def on_update(self, time, block, target):
        entry = target["entry"]
        second = target["slope1"]
        record = {"time": time, "chirp": block["chirp"], "entry": entry, "made": False}
        if self.ctrl & 2:
            if any(target["flags"]):
                self.cnt_skipped += 1
            else:
                kp_shift = self.active_loop & 0xF
                ki_shift = (self.active_loop >> 8) & 0xF
                e = fixed.residual(target["peaks"])
                second = fixed.loop_filter(e, fixed.wrap(self.entry_state[entry], 16),
                                           self.entry_slope[entry], kp_shift, ki_shift)
                record.update(e=e, slope=second)
                if self.host_written[entry]:
                    self.cnt_skipped += 1
                else:
                    self.entry_slope[entry] = second
                    self.entry_state[entry] = e & 0xFFFF
                    record["made"] = True
        self.updates.append(record)
        target["slope2"] = second
        target["results"] = [None if samples is None
                             else fixed.kept_bins(samples, second, target["codes"])
                             for samples in target["samples"]]

    # STREAM
    def stream(self):
        words = []
        masks = []
        lengths = []
        for block in self.blocks:
            flags = block["flags"]
            mask_bits = sum(1 << r for r in range(4) if flags[r])
            header = (0xA5 << 56) | (mask_bits << 52) | (len(block["members"]) << 40) \
                | (block["chirp"] & 0xFFFFFFFF)
            words.append(header)
            masks.append((1 << 64) - 1)
            for target in block["targets"]:
                results = target["results"]
                for tx in range(4):
                    for k in range(4):
                        for pair in ((0, 1), (2, 3)):
                            word = 0
                            mask = 0
                            for half_index, rx in enumerate(pair):
                                if results[rx] is not None:
                                    word |= fixed.to_word(results[rx][tx][k]) << (32 * half_index)
                                    mask |= 0xFFFFFFFF << (32 * half_index)
                            words.append(word)
                            masks.append(mask)
            lengths.append(1 + 32 * len(block["members"]))
        return words, masks, lengths

    def dropped_bins(self):
        return sum(r.dropped for r in self.receivers) + 4 * self.case.pre_strobe_words


# ESTIMATOR INPUT
# The top's estimator at the level of its input words, for streams that the partitions
# never produce in normal operation. A word is (marked, lane, index, tx, bin, value), and
# a cycle holds one word or None from each partition.
def estimate_words(cycles, discriminator=None):
    """Finishes (lane, index, clean, e) and the count of misaligned cycles."""
    discriminator = discriminator or fixed.DISCRIMINATOR
    lanes = [{"open": False, "clean": False, "words": 0, "index": 0, "dsum": 0, "psum": 0}
             for _ in range(LANES)]
    previous_aligned = False
    previous_position = None
    previous_values = [(0, 0)] * 4
    finishes = []
    misaligned = 0

    for words in cycles:
        tags = [None if w is None else w[1:5] for w in words]
        aligned = None not in tags and tags.count(tags[0]) == 4
        bad = any(tags) and not aligned
        misaligned += bad

        # A step is only taken from the word of the bin before, in the cycle before.
        broken = False
        if aligned and discriminator == "early_late":
            lane, _, tx, k = tags[0]
            broken = k in (1, 2) and not (previous_aligned and previous_position == (lane, tx, k - 1))

        # per lane, as the cycle finds it
        now = []
        for lane, state in enumerate(lanes):
            mine = [w for w in words if w is not None and w[1] == lane]
            first = mine[0] if mine else None
            faulty = any(w[0] for w in mine) or (broken and tags[0][0] == lane)
            opening = not state["open"] and first is not None and first[3] == 0
            finish = state["open"] and any(w[3] == 3 and w[4] == 3 for w in mine)
            clean_now = not bad and not faulty and first is not None
            if state["open"]:
                clean_now = clean_now and state["clean"] and first[2] == state["index"]
            words_now = (state["words"] if state["open"] else 0) + aligned
            now.append((first, faulty, opening, finish, clean_now and words_now == 16))

        # sums of the lane that receiver 0 names
        if aligned:
            lane, _, tx, k = tags[0]
            state = lanes[lane]
            values = [w[5] for w in words]
            if k != 3 and (state["open"] or now[lane][2]):
                if now[lane][2]:
                    state["dsum"] = 0
                    state["psum"] = 0
                if discriminator == "power":
                    total = sum(fixed.power(v) for v in values)
                    state["dsum"] += {0: -total, 1: 0, 2: total}[k]
                    state["psum"] += total if k == 1 else 0
                elif k in (1, 2):
                    total = sum(fixed.step_power(v, p) for v, p in zip(values, previous_values))
                    state["dsum"] += total if k == 2 else -total
                    state["psum"] += total

        # lane registers
        for lane, state in enumerate(lanes):
            first, faulty, opening, finish, finish_clean = now[lane]
            if finish:
                shift = 4 if discriminator == "power" else 5
                finishes.append((lane, state["index"], finish_clean,
                                 fixed.normalize(state["dsum"], state["psum"], shift)
                                 if finish_clean else None))
            if opening:
                state.update(open=True, clean=not bad and not faulty, words=int(aligned),
                             index=first[2])
            elif finish:
                state["open"] = False
            elif state["open"] and first is not None:
                state["clean"] = state["clean"] and not bad and not faulty \
                    and first[2] == state["index"]
                state["words"] += aligned

        previous_aligned = aligned
        if tags[0] is not None:
            previous_position = (tags[0][0], tags[0][2], tags[0][3])
        previous_values = [(0, 0) if w is None else w[5] for w in words]
    return finishes, misaligned
