import os
import random
import re
from collections import deque
from dataclasses import dataclass, field

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "tas_pkg.sv")


def package_value(name, default):
    """A localparam of the RTL package. The window-table depth is set at synthesis, so it is read, not copied."""
    try:
        with open(PACKAGE) as handle:
            found = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, handle.read())
    except OSError:
        return default
    return int(found.group(1)) if found else default


# SIZES
SECTORS = 4
LINKS_PER_SECTOR = 8
LINKS = SECTORS * LINKS_PER_SECTOR
OPEN_WINDOWS = package_value("OPEN_WINDOWS", 8)
SLOTS = 16
PHOTONS_PER_SLOT = 32
TRACK_DEPTH = 1024
SEQUENCE_MODULO = 32

# TIME
TIME_BITS = 20
TIME_MODULO = 1 << TIME_BITS
TIME_MASK = TIME_MODULO - 1
HALF_RANGE = 1 << (TIME_BITS - 1)
AHEAD_LIMIT = 1 << 18
HIT_MEMORY = 1 << 17   # a sector forgets its last passed hit once its front is this far past it
TRACK_LEAD = 16        # cycles from a track's transfer to the first hit at or after its start

# WORDS
MARKER_PIXEL = 0xFFF
EMPTY_PHOTON = MARKER_PIXEL << TIME_BITS

# REGISTERS
ID_VALUE = 0x7A500110
LINK_ENABLE_RESET = 0xFFFFFFFF
LINK_TIMEOUT_RESET = 4096
FULL_FLAG = 1 << 31

ID = 0x000
LINK_ENABLE = 0x004
LINK_TIMEOUT = 0x008
CONTROL = 0x00C
STATUS = 0x010
LINK_SILENT = 0x014
TRACK_LEVEL = 0x018
LINK_HITS = 0x100
SECTOR_BASE = 0x180
TRACKS_RECEIVED = 0x200
TRACKS_OPENED = 0x204
TRACKS_LATE = 0x208
LISTS_SENT = 0x20C
PHOTONS_SENT = 0x210

SECTOR_COUNTERS = ("assigned", "unassigned", "overflow", "markers", "dropped")
AHB_REGISTERS = (ID, LINK_ENABLE, LINK_TIMEOUT, STATUS)


def wrap(value):
    return value & TIME_MASK


def before(a, b):
    return (wrap(a - b) & HALF_RANGE) != 0


def in_window(time, start, end):
    return wrap(time - start) <= wrap(end - start)


def center(start, end):
    return wrap(start + wrap(end - start) // 2)


def distance(time, middle):
    difference = wrap(time - middle)
    if difference & HALF_RANGE:
        return TIME_MODULO - difference
    return difference


def sequence_before(a, b):
    return ((a - b) % SEQUENCE_MODULO) >= SEQUENCE_MODULO // 2


def hit_word(pixel, time):
    return ((pixel & 0xFFF) << TIME_BITS) | wrap(time)


def marker_word(time):
    return hit_word(MARKER_PIXEL, time)


def word_time(word):
    return word & TIME_MASK


def word_pixel(word):
    return (word >> TIME_BITS) & 0xFFF


def is_marker(word):
    return word_pixel(word) == MARKER_PIXEL


def register_name(address):
    names = {ID: "ID", LINK_ENABLE: "LINK_ENABLE", LINK_TIMEOUT: "LINK_TIMEOUT", CONTROL: "CONTROL",
             STATUS: "STATUS", LINK_SILENT: "LINK_SILENT", TRACK_LEVEL: "TRACK_LEVEL",
             TRACKS_RECEIVED: "TRACKS_RECEIVED", TRACKS_OPENED: "TRACKS_OPENED", TRACKS_LATE: "TRACKS_LATE",
             LISTS_SENT: "LISTS_SENT", PHOTONS_SENT: "PHOTONS_SENT"}
    if address in names:
        return names[address]
    if LINK_HITS <= address < LINK_HITS + 4 * LINKS and address % 4 == 0:
        return "LINK_HITS[%d]" % ((address - LINK_HITS) // 4)
    offset = address - SECTOR_BASE
    if 0 <= offset < 32 * SECTORS and offset % 32 < 4 * len(SECTOR_COUNTERS) and offset % 4 == 0:
        return "SECTOR_%s[%d]" % (SECTOR_COUNTERS[(offset % 32) // 4].upper(), offset // 32)
    return None


def is_core_register(address):
    return register_name(address) is not None and address not in AHB_REGISTERS


@dataclass(frozen=True)
class Track:
    tag: int
    bar: int
    start: int
    end: int

    def word(self):
        return (self.tag << 48) | (self.bar << 40) | (wrap(self.start) << 20) | wrap(self.end)

    @property
    def center(self):
        return center(self.start, self.end)


def header_word(track, count, overflow, late):
    return ((track.tag & 0xFFFF) << 48) | ((track.bar & 0xFF) << 40) | ((count & 0xFF) << 32) \
        | (int(overflow) << 31) | (int(late) << 30) | wrap(track.start)


def list_beats(track, photons_by_sector, overflow, late):
    """Beats of one list as (last, data): header, then the photons of sectors 0 to 3 packed two a beat."""
    photons = [photon for sector in photons_by_sector for photon in sector]
    beats = [header_word(track, len(photons), overflow, late)]
    for index in range(0, len(photons), 2):
        low = photons[index]
        high = photons[index + 1] if index + 1 < len(photons) else EMPTY_PHOTON
        beats.append((high << 32) | low)
    return [(index == len(beats) - 1, data) for index, data in enumerate(beats)]


def nearest_window(time, windows):
    """The window taking a hit: nearest center, then the one released first. windows: (release index, track)."""
    best = None
    for index, track in windows:
        if not in_window(time, track.start, track.end):
            continue
        key = (distance(time, track.center), index)
        if best is None or key < best[0]:
            best = (key, index)
    return None if best is None else best[1]


# TIMING OF THE ABSTRACT MACHINE

@dataclass
class Timing:
    """Latencies and random stalls of the abstract machine. The default is the canonical schedule."""
    release_latency: int = 0       # release decision to table write and gate update
    close_latency: int = 0         # close in a sector to the window control seeing it
    front_latency: int = 0         # sector front to the global front
    config_latency: int = 12       # register write to the core holding it
    reset_config_latency: int = 16  # end of a core reset to the core holding its configuration
    track_latency: int = 2         # track transfer to readable at the buffer head
    link_capacity: int = 4         # items a link holds between its port and the merge root
    output_buffer: int = 256       # beats between list assembly and the photon port
    sector_stall: float = 0.0      # chance that a sector passes nothing in a cycle
    link_stall: float = 0.0        # chance that a link port is not ready in a cycle
    output_stall: float = 0.0      # chance of an extra output bubble
    seed: int = 0

    @staticmethod
    def variant(seed):
        rng = random.Random(seed)
        return Timing(release_latency=rng.randint(1, 6), close_latency=rng.randint(1, 5),
                      front_latency=rng.randint(1, 6), config_latency=rng.randint(6, 40),
                      reset_config_latency=rng.randint(8, 40), track_latency=rng.randint(1, 4),
                      link_capacity=rng.randint(2, 6), output_buffer=rng.choice([0, 40, 256]),
                      sector_stall=rng.choice([0.0, 0.05, 0.2]), link_stall=rng.choice([0.0, 0.05, 0.15]),
                      output_stall=rng.choice([0.0, 0.05, 0.1]), seed=seed)


class ModelError(Exception):
    pass


@dataclass
class Link:
    state: str = "live"
    source: deque = field(default_factory=deque)
    wait: int = 0
    pending: deque = field(default_factory=deque)
    idle: int = 0


@dataclass
class Released:
    index: int
    sequence: int
    track: Track
    late: bool
    retired: bool
    photons: list = field(default_factory=lambda: [[] for _ in range(SECTORS)])
    overflow: list = field(default_factory=lambda: [False] * SECTORS)
    closed: list = field(default_factory=lambda: [False] * SECTORS)   # in the sector
    seen_closed: list = field(default_factory=lambda: [False] * SECTORS)  # by the window control
    passed: list = field(default_factory=lambda: [False] * SECTORS)  # a hit at or after the start passed first
    entry_freed: bool = False
    assembled: bool = False
    entry: int = None                   # window-table entry, the lowest free one at the release


class Sector:
    def __init__(self, number):
        self.number = number
        self.front = 0
        self.front_valid = False
        self.merge_front = None         # latest item that entered the merge
        self.table = []                 # open Released windows
        self.gate = (False, 0, False)   # hold, next start, head waiting, as delivered
        self.settled = 0                # first cycle whose gate answers every pass and close so far
        self.taken = None               # time of the held item that the closing front has taken
        self.closing = 0                # closing front: the front, or an item held at the gate
        self.closing_valid = False
        self.last_hit = None            # time of the last hit passed, until the front is HIT_MEMORY past it


class Chip:
    """Abstract machine of the sorter: links, sectors, window control, list assembly and counters."""

    def __init__(self, timing=None):
        self.timing = timing or Timing()
        self.rng = random.Random(self.timing.seed)
        self.cycle = 0
        self.events = {}
        self.ahb_enable = LINK_ENABLE_RESET
        self.ahb_timeout = LINK_TIMEOUT_RESET
        self.output_ready = "on"
        self.output_ready_until = 0
        self.output_probability = 1.0
        self.beats = []
        self.closest_timeout = 0.0      # longest idle of a live link that later resumed, over its timeout
        self.silenced = []              # links in the order they went silent
        self.boundary_links = set()     # links of a named timeout boundary, judged by their reads alone
        self.boundary_silenced = []     # (boundary name, link) of those that went silent
        self.boundary_name = None
        self.total_transfers = 0        # hit transfers since the start, across core resets
        self.late_by_design = set()     # tags of tracks sent behind their hits on purpose
        self.lead_violations = []       # (tag, item time, cycle) of hits that came too soon after their track
        self.span_checked = False       # stop when the times in flight span 2^19 LSB or more
        self.segment_start = 0
        self.activity = 0
        self.core_reset(now=True)

    # CORE RESET
    def core_reset(self, now=False):
        self.links = [Link() for _ in range(LINKS)]
        self.sectors = [Sector(s) for s in range(SECTORS)]
        self.track_source = deque()
        self.track_wait = 0
        self.recent_tracks = deque()    # (transfer cycle, Track) of the last TRACK_LEAD cycles
        self.track_buffer = deque()     # (readable cycle, Track)
        self.released = []
        self.next_sequence = 0
        self.entries_used = 0
        self.slots_used = 0
        self.assembly_index = 0
        self.output_queue = deque()
        self.top_fronts = [(0, False, False, 0, False)] * SECTORS
        self.front_history = deque()
        self.output_header = True
        self.counters = self.zero_counters()
        self.silent = 0
        self.full_seen = False
        self.core_enable = None
        self.core_timeout = LINK_TIMEOUT_RESET
        self.configured = False
        self.in_reset = not now
        self.events = {}
        self.segment_start = len(self.beats)
        if now:
            self.schedule(self.timing.reset_config_latency, "take_configuration")

    def release_core_reset(self):
        self.in_reset = False
        self.schedule(self.timing.reset_config_latency, "take_configuration")

    @staticmethod
    def zero_counters():
        counters = {"link_hits": [0] * LINKS, "tracks_received": 0, "tracks_opened": 0, "tracks_late": 0,
                    "lists_sent": 0, "photons_sent": 0}
        for name in SECTOR_COUNTERS:
            counters[name] = [0] * SECTORS
        return counters

    def schedule(self, delay, action, *arguments):
        """Run method action after delay cycles. Events are data, so that a copy of the chip runs on its own."""
        if delay <= 0:
            getattr(self, action)(*arguments)
        else:
            self.events.setdefault(self.cycle + delay, []).append((action, arguments))

    # CONFIGURATION
    def write_register(self, address, value):
        if address == LINK_ENABLE:
            self.ahb_enable = value & 0xFFFFFFFF
            self.schedule(self.timing.config_latency, "take_configuration")
        elif address == LINK_TIMEOUT:
            self.ahb_timeout = value & 0xFFFF
            self.schedule(self.timing.config_latency, "take_configuration")
        elif address == CONTROL:
            if value & 1:
                self.schedule(self.timing.config_latency // 2, "clear_counters")
            if value & 2:
                self.schedule(self.timing.config_latency // 2, "clear_silent")

    def ahb_reset(self):
        self.ahb_enable = LINK_ENABLE_RESET
        self.ahb_timeout = LINK_TIMEOUT_RESET
        self.schedule(self.timing.config_latency, "take_configuration")

    def take_configuration(self):
        if self.in_reset:
            return
        enable = self.ahb_enable
        for number, link in enumerate(self.links):
            bit = (enable >> number) & 1
            if not bit and link.state != "disabled":
                link.state = "disabled"
                link.idle = 0
            elif bit and link.state == "disabled":
                link.state = "waiting"
                link.idle = 0
        self.core_enable = enable
        self.core_timeout = self.ahb_timeout
        self.configured = True

    def clear_counters(self):
        self.counters = self.zero_counters()
        self.full_seen = False

    def clear_silent(self):
        self.silent = 0

    # STIMULUS
    def offer_items(self, link, items):
        """items: (word, gap) with gap idle cycles before the item is offered."""
        source = self.links[link].source
        if not source:
            self.links[link].wait = items[0][1] if items else 0
        source.extend(items)

    def offer_tracks(self, tracks):
        """tracks: (Track, gap), or (None, count) to wait until count hits have been transferred in all."""
        if not self.track_source and tracks and tracks[0][0] is not None:
            self.track_wait = tracks[0][1]
        self.track_source.extend(tracks)

    def set_output(self, mode, value=0):
        if mode == "on":
            self.output_ready = "on"
        elif mode == "random":
            self.output_ready = "random"
            self.output_probability = value / 100.0
        elif mode == "stall":
            self.output_ready_until = self.cycle + value

    def abandon_sources(self):
        for link in self.links:
            link.source.clear()
            link.wait = 0
        self.track_source.clear()

    # RUNNING
    def sources_empty(self):
        return not self.track_source and all(not link.source for link in self.links)

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, condition, limit, what):
        for _ in range(limit):
            if condition():
                return
            self.step()
        raise ModelError("%s not reached within %d cycles (cycle %d)" % (what, limit, self.cycle))

    def settle(self, quiet=96, limit=400000):
        """Run until the sources are empty and nothing has changed for quiet cycles."""
        self.run_until(self.sources_empty, limit, "transfer of every offered item")
        calm = 0
        for _ in range(limit):
            before_activity = self.activity
            self.step()
            calm = calm + 1 if self.activity == before_activity else 0
            if calm >= quiet:
                return
        raise ModelError("no quiet state within %d cycles" % limit)

    def step(self):
        self.cycle += 1
        for action, arguments in self.events.pop(self.cycle, []):
            getattr(self, action)(*arguments)
        if self.in_reset:
            return
        self.window_control()
        for sector in self.sectors:
            self.sector_step(sector)
        self.list_assembly()
        self.output_step()
        self.track_input()
        self.link_inputs()
        if len(self.track_buffer) >= TRACK_DEPTH:
            self.full_seen = True
        if self.span_checked:
            self.check_span()

    def times_in_flight(self):
        """Times of the items, the held tracks and the open windows."""
        times = [word_time(word) for link in self.links for word in link.pending]
        tracks = [track for _, track in self.track_buffer]
        tracks += [window.track for window in self.released if not window.retired and not all(window.closed)]
        for track in tracks:
            times += [track.start, track.end]
        return times

    def check_span(self):
        times = sorted(set(wrap(time) for time in self.times_in_flight()))
        if len(times) < 2:
            return
        gaps = [later - earlier for earlier, later in zip(times, times[1:])]
        gaps.append(times[0] + TIME_MODULO - times[-1])
        span = TIME_MODULO - max(gaps)
        if span >= HALF_RANGE:
            raise ModelError("times in flight span %d LSB at cycle %d" % (span, self.cycle))

    # LINKS
    def link_inputs(self):
        for number, link in enumerate(self.links):
            if link.source:
                if link.wait > 0:
                    link.wait -= 1
                elif self.configured and self.link_ready(link):
                    word, _ = link.source.popleft()
                    self.transfer(number, link, word)
                    if link.source:
                        link.wait = link.source[0][1]
            self.link_timeout(number, link)

    def link_ready(self, link):
        if self.timing.link_stall and self.rng.random() < self.timing.link_stall:
            return False
        if link.state == "live":
            return len(link.pending) < self.timing.link_capacity
        return True

    def check_lead(self, time):
        while self.recent_tracks and self.recent_tracks[0][0] <= self.cycle - TRACK_LEAD:
            self.recent_tracks.popleft()
        waiting = [track for track, _ in list(self.track_source)[:4] if track is not None]
        for track in [entry for _, entry in self.recent_tracks] + waiting:
            if track.tag in self.late_by_design:
                continue
            if not before(time, track.start) and wrap(time - track.start) < AHEAD_LIMIT:
                self.lead_violations.append((track.tag, time, self.cycle))

    def transfer(self, number, link, word):
        self.activity += 1
        self.total_transfers += 1
        if link.state != "disabled":
            self.check_lead(word_time(word))
        sector = self.sectors[number // LINKS_PER_SECTOR]
        self.counters["link_hits"][number] += 1
        if link.state == "disabled":
            self.counters["dropped"][sector.number] += 1
            return
        if link.state in ("silent", "waiting"):
            if self.older_than_front(sector, word_time(word)):
                self.counters["dropped"][sector.number] += 1
                return
            link.state = "live"
            link.idle = 0
        link.pending.append(word)
        self.advance_merge_front(sector, word_time(word))

    @staticmethod
    def older_than_front(sector, time):
        # A front before the end of an open window, which is among the times in flight, may lie
        # 2^19 or more behind a new item after a pause with no live sector. An item is older than
        # such a front only if it is also older than that end.
        front = sector.merge_front
        if front is None or not before(time, front):
            return False
        anchor = next((window.track.end for window in sector.table if before(front, window.track.end)), None)
        return anchor is None or before(time, anchor)

    @classmethod
    def advance_merge_front(cls, sector, time):
        # The model keeps no skid buffers, so an item joins the merge as it is taken at the port.
        if not cls.older_than_front(sector, time):
            sector.merge_front = time

    def link_timeout(self, number, link):
        if link.state != "live" or link.pending:
            if link.idle and self.core_timeout and number not in self.boundary_links:
                self.closest_timeout = max(self.closest_timeout, link.idle / self.core_timeout)
            link.idle = 0
            return
        link.idle += 1
        if self.core_timeout and link.idle >= self.core_timeout:
            link.idle = 0
            link.state = "silent"
            if number in self.boundary_links:
                self.boundary_silenced.append((self.boundary_name, number))
            else:
                self.silenced.append(number)
            self.silent |= 1 << number
            self.activity += 1

    # TRACK INPUT
    def track_input(self):
        while self.track_source and self.track_source[0][0] is None \
                and self.total_transfers >= self.track_source[0][1]:
            self.track_source.popleft()
            self.track_wait = self.track_source[0][1] if self.track_source and self.track_source[0][0] else 0
        if not self.track_source or not self.configured or self.track_source[0][0] is None:
            return
        if self.track_wait > 0:
            self.track_wait -= 1
            return
        if len(self.track_buffer) >= TRACK_DEPTH:
            return
        track, _ = self.track_source.popleft()
        self.recent_tracks.append((self.cycle, track))
        self.track_buffer.append((self.cycle + self.timing.track_latency, track))
        self.counters["tracks_received"] += 1
        self.activity += 1
        if self.track_source and self.track_source[0][0] is not None:
            self.track_wait = self.track_source[0][1]

    # WINDOW CONTROL
    def sector_links(self, sector):
        first = sector.number * LINKS_PER_SECTOR
        return self.links[first:first + LINKS_PER_SECTOR]

    def sector_idle(self, sector):
        return all(link.state != "live" and not link.pending for link in self.sector_links(sector))

    @staticmethod
    def earliest(fronts):
        if not fronts or not all(valid for _, valid in fronts):
            return None
        earliest = fronts[0][0]
        for front, _ in fronts[1:]:
            if before(front, earliest):
                earliest = front
        return earliest

    def global_front(self):
        return self.earliest([(front, valid) for front, valid, is_live, _, _ in self.top_fronts if is_live])

    def closing_front(self):
        """The live sectors' earliest closing front, which the idle sectors follow."""
        return self.earliest([(closing, valid) for _, _, is_live, closing, valid in self.top_fronts if is_live])

    def head_track(self):
        if self.track_buffer and self.track_buffer[0][0] <= self.cycle:
            return self.track_buffer[0][1]
        return None

    def window_control(self):
        self.top_fronts = self.delayed_fronts()
        front = self.global_front()
        head = self.head_track()
        if head is not None and self.entries_used < OPEN_WINDOWS and self.slots_used < SLOTS:
            waits = front is not None and not before(head.start, front) \
                and wrap(head.start - front) >= AHEAD_LIMIT
            if not waits:
                self.release(head, front)
        head = self.head_track()
        for sector in self.sectors:
            hold = self.hold(sector.number, head, front)
            start = head.start if head is not None else 0
            self.schedule(self.timing.release_latency, "deliver_gate", sector.number, hold, start, head is not None)

    def delayed_fronts(self):
        fronts = []
        for sector in self.sectors:
            live = not self.sector_idle(sector)
            fronts.append((sector.front, sector.front_valid, live, sector.closing, sector.closing_valid))
        if self.timing.front_latency == 0:
            return fronts
        if not self.front_history:
            self.front_history.extend([fronts] * self.timing.front_latency)
        self.front_history.append(fronts)
        return self.front_history.popleft()

    def deliver_gate(self, number, hold, start, waiting):
        self.sectors[number].gate = (hold, start, waiting)

    def front_leader(self):
        """The live sector whose front is the global front, the lowest on a tie."""
        front = self.global_front()
        if front is None:
            return None
        for number, (time, _, is_live, _, _) in enumerate(self.top_fronts):
            if is_live and time == front:
                return number
        return None

    def answered(self, delay):
        """First cycle whose delivered gate answers what a sector does now, delay cycles before the window control
        sees it. An item that passes takes one cycle more, in the store stage, before it sets the front."""
        return self.cycle + delay + self.timing.release_latency

    def hold(self, number, head, front):
        if head is None:
            return False
        far = front is not None and not before(head.start, front) and wrap(head.start - front) >= AHEAD_LIMIT
        if far and number != self.front_leader():
            return True
        entry_free = self.entries_used < OPEN_WINDOWS
        slot_free = self.slots_used < SLOTS
        if entry_free and slot_free and not far:
            return True
        unsent = [window for window in self.released if not window.assembled]
        if not entry_free and unsent and len(unsent) >= SLOTS \
                and all(not all(window.seen_closed) for window in unsent):
            return False
        for window in self.released:
            if window.retired or window.entry_freed:
                continue
            if window.seen_closed[number] and not all(window.seen_closed):
                return True
        if not slot_free and unsent and all(unsent[0].seen_closed):
            return True
        return False

    def release(self, track, front):
        self.track_buffer.popleft()
        self.activity += 1
        late = False
        retired = False
        if front is not None:
            if before(track.end, front):
                retired = True
                late = True
            elif before(track.start, front):
                late = True
        window = Released(len(self.released), self.next_sequence, track, late, retired)
        self.next_sequence = (self.next_sequence + 1) % SEQUENCE_MODULO
        self.released.append(window)
        self.slots_used += 1
        if retired:
            window.closed = [True] * SECTORS
            window.seen_closed = [True] * SECTORS
            window.entry_freed = True
            return
        held = {other.entry for other in self.released if not other.entry_freed}
        window.entry = min(set(range(OPEN_WINDOWS)) - held)
        self.entries_used += 1
        self.counters["tracks_opened"] += 1
        self.schedule(self.timing.release_latency, "write_window", window)

    def write_window(self, window):
        for sector in self.sectors:
            if sector.last_hit is not None and not before(sector.last_hit, window.track.start):
                window.passed[sector.number] = True
            unfronted = self.sector_idle(sector) and self.closing_front() is None
            behind = sector.closing_valid and before(window.track.end, sector.closing)
            if unfronted or behind:
                self.close(sector, window)
            else:
                sector.table.append(window)
                sector.settled = max(sector.settled, self.answered(max(self.timing.close_latency, 1)))

    def close(self, sector, window):
        window.closed[sector.number] = True
        self.activity += 1
        sector.settled = max(sector.settled, self.answered(max(self.timing.close_latency, 1)))
        self.schedule(self.timing.close_latency, "report_close", sector.number, window)

    def report_close(self, number, window):
        window.seen_closed[number] = True
        if all(window.seen_closed) and not window.entry_freed:
            window.entry_freed = True
            self.entries_used -= 1

    # SECTORS
    def sector_step(self, sector):
        if self.sector_idle(sector):
            front = self.closing_front()
            sector.front_valid = sector.closing_valid = front is not None
            if front is not None:
                sector.front = sector.closing = front
                sector.merge_front = front
                self.forget_old_hit(sector)
            else:
                self.forget_times(sector)
            self.close_passed(sector)
            return
        merging = [(number, link) for number, link in enumerate(self.sector_links(sector))
                   if link.state == "live" or link.pending]
        if not merging or any(not link.pending for _, link in merging):
            return
        if self.timing.sector_stall and self.rng.random() < self.timing.sector_stall:
            return
        best_number, best_link = merging[0]
        for number, link in merging[1:]:
            if before(word_time(link.pending[0]), word_time(best_link.pending[0])):
                best_number, best_link = number, link
        word = best_link.pending[0]
        time = word_time(word)
        hold, start, waiting = sector.gate
        unsettled = waiting and (self.cycle < sector.settled or sector.taken != time)
        if (hold or unsettled) and not before(time, start):
            sector.closing = time
            sector.closing_valid = True
            self.close_before(sector, time)
            if sector.taken != time:
                sector.taken = time
                sector.settled = max(sector.settled, self.answered(max(self.timing.close_latency, 1)))
            return
        sector.taken = None
        best_link.pending.popleft()
        self.activity += 1
        self.store(sector, word)
        if not is_marker(word):
            sector.last_hit = time
        sector.front = sector.closing = time
        sector.front_valid = sector.closing_valid = True
        self.forget_old_hit(sector)
        sector.settled = max(sector.settled, self.answered(2 + self.timing.front_latency))
        self.close_passed(sector)

    @staticmethod
    def forget_times(sector):
        # With no live sector the times may move on by any amount before the next item. The merge
        # front stays only while a window is open, and is then compared with the help of its end.
        # The last hit stays only while a waiting track starts at or before it: a waiting track
        # that starts after it is not late, and a track that arrives later leads its hits and
        # starts after it.
        if not sector.table:
            sector.merge_front = None
        hold, start, waiting = sector.gate
        if sector.last_hit is not None and (not waiting or before(sector.last_hit, start)):
            sector.last_hit = None

    @staticmethod
    def forget_old_hit(sector):
        # An idle sector's front can fall behind its last hit, which it then keeps.
        if sector.last_hit is not None and not before(sector.front, sector.last_hit) \
                and wrap(sector.front - sector.last_hit) >= HIT_MEMORY:
            sector.last_hit = None

    def store(self, sector, word):
        number = sector.number
        if is_marker(word):
            self.counters["markers"][number] += 1
            return
        time = word_time(word)
        index = nearest_window(time, [(window.index, window.track) for window in sector.table])
        if index is None:
            self.counters["unassigned"][number] += 1
            return
        window = self.released[index]
        for other in sector.table:
            if other is not window and in_window(time, other.track.start, other.track.end) \
                    and distance(time, other.track.center) == distance(time, window.track.center):
                if not sequence_before(window.sequence, other.sequence):
                    raise ModelError("sequence numbers of ties out of range")
        if len(window.photons[number]) < PHOTONS_PER_SLOT:
            window.photons[number].append(word)
            self.counters["assigned"][number] += 1
        else:
            window.overflow[number] = True
            self.counters["overflow"][number] += 1

    def close_passed(self, sector):
        if sector.closing_valid:
            self.close_before(sector, sector.closing)

    def close_before(self, sector, time):
        still_open = []
        for window in sector.table:
            if before(window.track.end, time):
                self.close(sector, window)
            else:
                still_open.append(window)
        sector.table = still_open

    # LIST ASSEMBLY AND OUTPUT
    def list_assembly(self):
        if self.assembly_index >= len(self.released):
            return
        window = self.released[self.assembly_index]
        if not all(window.seen_closed):
            return
        late = window.late or any(window.passed)
        queued = sum(len(beats) for beats in self.output_queue)
        beats = list_beats(window.track, window.photons, any(window.overflow), late)
        if self.output_queue and queued + len(beats) > self.timing.output_buffer:
            return
        window.assembled = True
        if late:
            self.counters["tracks_late"] += 1
        self.assembly_index += 1
        self.output_queue.append(deque(beats))
        self.slots_used -= 1
        self.activity += 1

    def output_step(self):
        if not self.output_queue:
            return
        if self.cycle < self.output_ready_until:
            return
        if self.output_ready == "random" and self.rng.random() >= self.output_probability:
            return
        if self.timing.output_stall and self.rng.random() < self.timing.output_stall:
            return
        beats = self.output_queue[0]
        last, data = beats.popleft()
        self.beats.append((last, data))
        self.activity += 1
        if self.output_header:
            self.counters["lists_sent"] += 1
        else:
            for half in (data & 0xFFFFFFFF, data >> 32):
                if half != EMPTY_PHOTON:
                    self.counters["photons_sent"] += 1
        self.output_header = last
        if not beats:
            self.output_queue.popleft()

    # REGISTERS
    def register_value(self, address):
        """Value a read returns now, or None for an ERROR response."""
        name = register_name(address)
        if name is None or address == CONTROL:
            return None
        if self.in_reset and address not in AHB_REGISTERS:
            return None
        if address == ID:
            return ID_VALUE
        if address == LINK_ENABLE:
            return self.ahb_enable
        if address == LINK_TIMEOUT:
            return self.ahb_timeout
        if address == STATUS:
            current = self.configured and self.core_enable == self.ahb_enable \
                and self.core_timeout == self.ahb_timeout
            return int(not self.in_reset) | (int(current and not self.in_reset) << 1)
        if address == LINK_SILENT:
            return self.silent
        if address == TRACK_LEVEL:
            return len(self.track_buffer) | (FULL_FLAG if self.full_seen else 0)
        counters = self.counters
        if LINK_HITS <= address < SECTOR_BASE:
            return counters["link_hits"][(address - LINK_HITS) // 4] & 0xFFFFFFFF
        if SECTOR_BASE <= address < TRACKS_RECEIVED:
            offset = address - SECTOR_BASE
            return counters[SECTOR_COUNTERS[(offset % 32) // 4]][offset // 32] & 0xFFFFFFFF
        names = {TRACKS_RECEIVED: "tracks_received", TRACKS_OPENED: "tracks_opened", TRACKS_LATE: "tracks_late",
                 LISTS_SENT: "lists_sent", PHOTONS_SENT: "photons_sent"}
        return counters[names[address]] & 0xFFFFFFFF

    def segment_beats(self):
        return self.beats[self.segment_start:]

    def lists(self):
        """Lists sent in this segment, each a list of (last, data)."""
        result = []
        current = []
        for beat in self.segment_beats():
            current.append(beat)
            if beat[0]:
                result.append(current)
                current = []
        return result
