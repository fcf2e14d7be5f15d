"""Transaction-level model of the unit."""

from dataclasses import dataclass, field

import numpy as np

from .rsu_arith import (
    INDEX_MASK, pack_result, sphere_test_batch, swept_test_batch, unpack_fill,
    unpack_job,
)

RECORDS = 4096
CONTEXTS = 4
LIST_DEPTH = 8
SLICES = 8

# Register map
REG_ID = 0x00
REG_CONFIG = 0x04
REG_CONTROL = 0x08
REG_STATUS = 0x0C
REG_ERROR = 0x10
REG_JOBS = 0x14
REG_TESTS = 0x18
REG_HITS = 0x1C
REG_LISTS = 0x20

ID_VALUE = 0x52535501
CONTROL_RESET = 0x7
STATUS_IDLE = 0x40
STATUS_IN_RESET = 0x20
ERROR_MALFORMED = 0x1
ERROR_WRAP = 0x2


def config_value(muls=2):
    """CONFIG register: [3:0] MULS, [7:4] slices, [11:8] contexts, [15:12] list depth."""
    return (muls & 0xF) | (SLICES << 4) | (CONTEXTS << 8) | (LIST_DEPTH << 12)


class StreamError(Exception):
    """The stream breaks a rule that the traversal unit must keep."""


# Stream items

@dataclass
class Fill:
    """Fill beat: fill_addr (pair index) and 256-bit fill_data."""
    addr: int
    data: int


@dataclass
class Job:
    """Job beat: 256-bit job_data."""
    word: int


@dataclass
class Drain:
    """The bench waited until every list had left and the unit was idle."""


@dataclass
class CoreReset:
    """A core reset alone after power-on, applied between two transfers."""


@dataclass
class ClearError:
    """A write of mask to ERROR (write 1 to clear)."""
    mask: int


@dataclass
class Leaf:
    """One accepted job as the unit runs it (after the swept correction)."""
    seq: int
    first: int
    count: int
    swept: bool
    last: bool
    malformed: bool
    wrapped: bool
    indices: list


@dataclass
class Ray:
    """One ray, from the job that opened its context to its list.

    words holds the result beats (64-bit ints) in the order they leave.
    complete is False while no last-leaf job has been accepted (the list
    has not left). exact is False when the list depends on timing: a
    record was read before any fill since the last core reset, or a later
    fill changed a record that the ray read with no Drain in between.
    cut is True when a core reset came before a Drain (the list may be
    missing or end without a last beat).
    """
    tag: int
    seq: int
    ray: tuple
    leaves: list = field(default_factory=list)
    hits: list = field(default_factory=list)
    complete: bool = False
    exact: bool = True
    cut: bool = False
    entries: list = field(default_factory=list)
    overflow: bool = False
    words: list = field(default_factory=list)


def build_list(hits):
    """The 8 nearest of (dist_bits, index) hits and the overflow flag.

    Distances are compared as unsigned integers, ties by index. Equal
    entries are all kept, so the result does not depend on insertion order.
    """
    ordered = sorted(hits)
    return ordered[:LIST_DEPTH], len(ordered) > LIST_DEPTH


def list_words(tag, entries, overflow):
    """Result beats of one list, or the single no-hit beat."""
    if not entries:
        return [pack_result(0, 0, tag, 0, False, False, True)]
    words = []
    for entry, (dist_bits, index) in enumerate(entries):
        last = entry == len(entries) - 1
        words.append(pack_result(dist_bits, index, tag, entry, overflow, True, last))
    return words


def correct_leaf(first, count, swept):
    """Apply the malformed-swept and wrap rules.

    Returns (first, count, malformed, wrapped, indices). count is the number
    of records (job field + 1).
    """
    count_field = count - 1
    malformed = swept and (first & 1 or count_field & 1 == 0)
    if malformed:
        first &= ~1
        count_field |= 1
    wrapped = first + count_field > INDEX_MASK
    indices = [(first + j) & INDEX_MASK for j in range(count_field + 1)]
    return first, count_field + 1, malformed, wrapped, indices


class RsuModel:
    """Transaction-level model of the whole unit.

    Feed it the accepted transfers in acceptance order (fill beats, jobs)
    with the methods below or with run(). It computes every ray's list
    from the records present when the job was accepted, because a job
    accepted in a later cycle than a fill beat reads the new records.

    The order in which lists of different rays leave depends on timing,
    so the model gives lists per ray. A testbench compares each list as a
    unit, matched by ray tag, and the lists of one tag in the order of
    their rays (see lists_by_tag).

    A new model is the unit after power-on with both resets asserted
    together: records undefined unless given below, counters and ERROR 0,
    CONTROL 0x7. A reset of one domain alone from power-on is not
    modelled, because it leaves the other domain's registers undefined.

    records: optional initial SRAM contents, a mapping index -> 4 patterns
    or a sequence of 4096 entries (None marks an undefined record).
    """

    def __init__(self, records=None, muls=2):
        self.muls = muls
        self.records = np.zeros((RECORDS, 4), dtype=np.uint32)
        self.defined = np.zeros(RECORDS, dtype=bool)
        if records is not None:
            items = records.items() if hasattr(records, "items") else enumerate(records)
            for index, rec in items:
                if rec is not None:
                    self.records[index] = rec
                    self.defined[index] = True
        self.rays = []
        self.open = {}
        self.seq = 0
        self.hazards = []
        self.read_since_drain = {}
        self.undrained = []
        self._clear_counters()

    def _clear_counters(self):
        self.jobs = 0
        self.tests = 0
        self.hit_count = 0
        self.lists = 0
        self.error = 0

    # transfers

    def fill(self, addr, data):
        """Accept one fill beat (fill_addr, fill_data)."""
        self.seq += 1
        addr &= 0x7FF
        even, odd = unpack_fill(data)
        for index, rec in ((2 * addr, even), (2 * addr + 1, odd)):
            new = np.array(rec, dtype=np.uint32)
            if self.defined[index] and np.array_equal(self.records[index], new):
                continue
            for ray in self.read_since_drain.get(index, ()):
                ray.exact = False
                self.hazards.append((self.seq, index, ray.tag))
            self.records[index] = new
            self.defined[index] = True

    def job(self, word):
        """Accept one job word. Returns the Ray it belongs to."""
        self.seq += 1
        fields = unpack_job(word)
        tag = fields["tag"]

        # context for the tag
        ray = self.open.get(tag)
        if ray is None:
            if len(self.open) >= CONTEXTS:
                raise StreamError(
                    f"job {self.seq}: tag {tag:#x} opens a fifth ray while four are open")
            ray = Ray(tag=tag, seq=self.seq, ray=fields["ray"])
            self.rays.append(ray)
            self.undrained.append(ray)
            self.open[tag] = ray

        # swept and wrap corrections
        first, count, malformed, wrapped, indices = correct_leaf(
            fields["first"], fields["count"], fields["swept"])
        if malformed:
            self.error |= ERROR_MALFORMED
        if wrapped:
            self.error |= ERROR_WRAP
        ray.leaves.append(Leaf(self.seq, first, count, fields["swept"], fields["last"],
                               malformed, wrapped, indices))
        self.jobs += 1

        for index in indices:
            self.read_since_drain.setdefault(index, []).append(ray)
            if not self.defined[index]:
                ray.exact = False
                self.hazards.append((self.seq, index, tag))

        # tests of the leaf
        ray_bits = np.array(ray.ray, dtype=np.uint32)
        if fields["swept"]:
            even = indices[0::2]
            odd = indices[1::2]
            hit, dist = swept_test_batch(ray_bits, self.records[even], self.records[odd])
            primitives = even
        else:
            hit, dist = sphere_test_batch(ray_bits, self.records[indices])
            primitives = indices
        self.tests += len(primitives)
        for k, primitive in enumerate(primitives):
            if hit[k]:
                ray.hits.append((int(dist[k]), primitive))
                self.hit_count += 1

        if fields["last"]:
            self._close(ray)
        return ray

    def _close(self, ray):
        del self.open[ray.tag]
        ray.complete = True
        ray.entries, ray.overflow = build_list(ray.hits)
        ray.words = list_words(ray.tag, ray.entries, ray.overflow)
        self.lists += 1

    def drain(self):
        """Mark that every list has left before the next transfer."""
        self.read_since_drain = {}
        self.undrained = [ray for ray in self.undrained if not ray.complete]

    def core_reset(self):
        """Core reset between transfers: contexts, counters, ERROR and records
        are lost. CONTROL is kept, as it belongs to the register-port domain."""
        for ray in self.undrained:
            ray.cut = True
            ray.exact = False
        self.undrained = []
        self.open = {}
        self.read_since_drain = {}
        self.defined[:] = False
        self._clear_counters()

    def clear_error(self, mask):
        self.error &= ~mask & 0x3

    def run(self, stream):
        """Apply stream items: Fill, Job, Drain, CoreReset, ClearError, or tuples
        ("fill", addr, data), ("job", word), ("drain",), ("reset",),
        ("clear_error", mask)."""
        for item in stream:
            if isinstance(item, tuple):
                kind, *args = item
                {"fill": self.fill, "job": self.job, "drain": self.drain,
                 "reset": self.core_reset, "clear_error": self.clear_error}[kind](*args)
            elif isinstance(item, Fill):
                self.fill(item.addr, item.data)
            elif isinstance(item, Job):
                self.job(item.word)
            elif isinstance(item, Drain):
                self.drain()
            elif isinstance(item, CoreReset):
                self.core_reset()
            elif isinstance(item, ClearError):
                self.clear_error(item.mask)
            else:
                raise TypeError(f"unknown stream item {item!r}")
        return self

    # results

    def results(self):
        """(tag, words) of every complete ray in the order the rays opened.

        Lists of different tags may leave in another order, so a bench
        matches each list as a unit by tag and keeps the order within a tag.
        """
        return [(ray.tag, list(ray.words)) for ray in self.rays if ray.complete]

    def lists_by_tag(self):
        """tag -> list of result-word lists, in the order of that tag's rays."""
        out = {}
        for ray in self.rays:
            if ray.complete:
                out.setdefault(ray.tag, []).append(list(ray.words))
        return out

    def counters(self):
        """Register values once the stream has drained (every test retired).

        LISTS counts complete rays since the last core reset. Rays still open
        add their jobs, tests and hits but no list.
        """
        return {
            "JOBS": self.jobs & 0xFFFFFFFF,
            "TESTS": self.tests & 0xFFFFFFFF,
            "HITS": self.hit_count & 0xFFFFFFFF,
            "LISTS": self.lists & 0xFFFFFFFF,
            "ERROR": self.error,
        }

    def registers(self):
        """Expected read value of every mapped register after the stream drained."""
        counters = self.counters()
        return {
            REG_ID: ID_VALUE,
            REG_CONFIG: config_value(self.muls),
            REG_CONTROL: CONTROL_RESET,
            REG_STATUS: STATUS_IDLE if not self.open else None,
            REG_ERROR: counters["ERROR"],
            REG_JOBS: counters["JOBS"],
            REG_TESTS: counters["TESTS"],
            REG_HITS: counters["HITS"],
            REG_LISTS: counters["LISTS"],
        }

    def register_value(self, addr):
        """Read value at a byte address: 0 for an unmapped or unaligned one.

        STATUS is None while a ray is open, because its context mask depends
        on which contexts the unit picked.
        """
        if addr & 0x3:
            return 0
        return self.registers().get(addr, 0)


def run_stream(stream, records=None, muls=2):
    """Build a model, apply a stream and return it."""
    return RsuModel(records, muls).run(stream)
