#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases/ from the reference model.

For every case NAME the generator writes NAME.cmd.memh (the command list), NAME.cw0.memh to NAME.cw3.memh
(expected egress words per channel) and NAME.ncp0.memh to NAME.ncp3.memh (expected NCP records per channel),
in the case file format that the testbench reads. The files carry no header. Run it from anywhere with
`python3 model/gen_cases.py`; it replaces every .memh file in tests/cases/ and prints one line per case.

Cases:
  workload        four channels, one profile each, twelve full codewords with ingress ahead of the packer, then idle
  shortening      frames-only codewords padded and shortened, symbols above and below a codeword, zero-bit ranges,
                  then such codewords from each of the 32 queues alone and all together, symbols of 18 and 64
                  ranges, and one-byte codewords whose records wait for a stalled NCP port
  short_frames    codewords ended at the feed limit: 40 one-byte frames on a symbol of 400 bits,
                  in full mode, in reduced mode and with cw_ready stalls; 190 five-byte frames with CELL_LIMIT
                  raised; a 1,500-byte frame followed by one-byte frames; frames of 8, 9, 12, 14 and 16 bytes; a walk
                  that starts inside a cell; frames drawn from sizes at the limits of the walk; one-byte and
                  64-byte frames four at a time; single-beat frames on another channel while the cut
                  codewords stream; back-to-back single-beat frames to three channels held without credit
                  while one-byte frames stream on the fourth; a core reset while a queue's head lies
                  inside a frame; full codewords that reach the first cell of a frame still arriving, behind
                  last cells of 22 and 42 bytes, with the rest of that frame held past the walk; and five-byte
                  frames ahead of a long frame, cut after eight frames while the queue holds a full codeword
  long_frames     a 17,000-byte frame (CELL_LIMIT raised, read while it arrives) and a 4,000-byte frame
  open_frame      open frames with no end for a while (one shorter and one longer than a codeword), then their ends,
                  and a frame that goes on while the queue reader is in its open cell
  ncp_pointers    first-frame pointers of codewords that start inside frames, in full and frames-only codewords;
                  a codeword that starts at a cell start inside a frame; one that starts inside a frame and is cut
                  before a frame whose first cell is still open; and, after seven-byte frames have passed through
                  every free cell, a full codeword that ends inside an open cell whose stale link entry gives the
                  same byte count
  queue_rate      one queue's codewords of 16,200 bits back to back under the testbench's interval bound: a
                  backlog of 18-byte frames, then the densest walk of the feed limit (20 one-byte cells and
                  then 14-byte cells behind a 1,779-byte frame) after the free list has started to refill by
                  link reads
  credits         a fast and a slow credit return on two channels, credits counted while idle, saturation at 255,
                  a channel held at its cell limit while others flow, and a full buffer in which one queue holds
                  only an open frame
  backpressure    cw_ready and ncp_ready stalls and ingress gaps over full and shortened codewords, in_room watched
  reset_core      core reset in mid traffic, then a frame offered in the first cycle after it; a second core reset
                  with the ingress quiet, after which in_ready must rise before any beat is offered; then rounds of
                  a core reset that cuts a codeword and a frame, with a beat, a credit pulse, the ready inputs and
                  an AXI access at each offset from 0 to 6, and range accesses offered 1 to 4 clk_ctl edges before
                  the rise
  reset_ctl       control reset with a codeword committed and stalled, a frame open and a range write not yet taken,
                  then a register read at once; a second one while a range write is being applied; then rounds of
                  a control reset that meets a stalled codeword and an open frame, with the frame's next beat, a
                  credit pulse, the ready inputs and an AXI access at each offset from 0 to 6
  reset_clk       clk_rst_n in mid traffic, then a register read at once; then rounds as in reset_core, and two
                  more with the credit pulse on the edges before and at the load of the counters
  clock_switch    full to reduced and back, a beat offered across each switch, traffic in both modes, clk_rst_n in
                  reduced mode
  registers       reset values, in_room at the reset CELL_LIMIT, read and write of every register, partial write
                  strobes, counter saturation, unmapped addresses with write data behind and ahead of the address
                  and held responses, range table lanes, a write offered while a read is pending
  mbist_full      memory self-test in full mode: writes that request nothing, a run measured against the model's
                  length with registers read, range accesses refused and a second request ignored during it, a
                  credit pulse lost on the edge before the counters load, the checkerboard left in the range
                  tables, then the tables written again and traffic as after a core reset
  mbist_reduced   a measured run in reduced mode with a credit pulse counted on the edge that loads the counters,
                  and a run during which clk_sel returns to full mode, which sets MBIST_STATUS.switched
  mbist_faults    a stuck-at, a transition, an address decoder and a coupling fault in a data bank, the link RAM
                  and a range table, each run with its fault alone, the run so far read in its middle, the fail
                  flag and the first-fail record checked against the model; then a clean run
  mbist_interlocks requests refused with cells queued, with CONTROL.enable at 1, with a credit owed and with a frame
                  arriving; a refused request clearing the record of the run before it; a core reset, a control
                  reset and clk_rst_n in the middle of a run, and a core reset in the pending cycles
  mbist_bits      the first-fail record's bit for a stuck bit at every position of a data bank, the link RAM and a
                  range table word, read from MBIST_FAIL while the run goes on, each run then ended by a core reset
  test_mode       data-bank reads and writes counted over full and shortened codewords and over a run; then test
                  mode on clk_scan with beats and control port accesses offered, in which no macro may be enabled
                  and a range write must not reach its table; then traffic as after power-up
  mbist_shared    MBIST_FAIL read after power-up with no run, then faults in two macros that fail on one read:
                  pairs of data banks, a data bank with the link RAM and with a range table, both range tables,
                  range table 1 with the link RAM, and a second bank that fails on a later read; the run so far
                  read before and after the first failing read, and the record compared whole with its shared bit
  mbist_shared_resets
                  a record with the shared bit at 1 cleared by a core reset, a clock reset, an accepted request and
                  a refused one, and kept over a control reset after the run and in the run after the record
  revision        REVISION and its neighbours MBIST_FAIL and 0x0070 after power-up; writes to REVISION and to every
                  other read-only and unmapped word up to 0x007C answered OKAY and ignored, with the control
                  registers holding patterns that set each bit once; REVISION's word with an address bit above
                  the register space set; then REVISION read after each reset in full and reduced mode, after
                  both clock switches, in a run beside a valid record, and in test mode
  mbist_start     MBIST_STATUS and MBIST_FAIL after power-up; MBIST_CONTROL written twice back to back and once
                  more in the run, and read after a write with bit 0 set; a start written just before a control reset, one cut by it (not
                  taken, the last record kept) and one written right after it; in test mode a start cut by a
                  control reset, which is taken; a start written right after a core reset and right after a clock
                  reset
  bounds          range reads while codewords of symbols of 64 ranges are committed, so that some wait for a
                  walk; STATUS read back to back while single codewords leave; CREDIT read back to back while
                  cw_credit is held high

How the cases use the commands:
  - Expected results do not depend on timing. Queues are loaded with CONTROL.enable = 0 wherever the commit rule
    could see a partly arrived state, and a queue that gets frames while enabled holds one frame at a time.
  - A 0x05 waits for every word and record of the current segment. When more traffic follows, a 0x0B comes
    after it (and after any reads that go with it), so every 0x05 has a known set of words to wait for.
  - A codeword belongs to the segment in which it was committed. After a core or clock reset only a prefix of
    that segment arrives. After a control reset a committed codeword still arrives whole, in its own segment.
  - The 0x03 that follows a 0x0A with arg8[1] = 1 is the beat held on the port across the switch.
  - reset_ctl holds cw_ready low (setting 2 at 100) so that its committed codeword is still owed at the reset.
  - Automatic credit return (setting 1) is written for every channel at the start of each case.
  - The workload marks 1 when CONTROL.enable is written, 2 when the last codeword has been received and 3 at the
    end of its idle stretch. The credits case marks the open frame that waits for a full buffer (1 and 2).
  - An in_room expectation (setting 7) holds until the next one or a reset, so a case ends it before it changes
    a limit or lets a held channel drain.
  - A posted write (setting 6) is followed at once by the reset that cuts it. Whether the core took it before
    the reset is stated by the case, and a read after the reset checks it.
  - Setting 11 places transfers around the end of the next reset, at an offset in edges of each port's clock
    after the reset input rises (the testbench's settings comment defines the edges). The reset is followed by
    the AXI command that the setting places, marked with arg8 bit 1 and carrying its expected response, and then
    by the beat placed at the offset. Its ready holds start at the setting, which the rounds put ahead of their
    traffic, so that the reset meets a record or a codeword held by its ready input. The outcomes at each offset are those of the Resets section of doc/interface.rst, and a pulse
    that the reset loses is left out of the model.
  - Each round ends with a read of the pulsed channel's CREDIT and a read-back of the register or range entry
    that the placed AXI command used, so a write shows whether it was applied whole or not at all.
  - A 0x0C requests a memory self-test run (MBIST_CONTROL.start), and the 0x0D that follows waits for its end.
    The model decides from its own state whether the request starts a run or is refused, and the case states
    which one it expects. A run is asked for only with the block settled, CONTROL.enable at 0 and every credit
    returned, and a refused request only with work in hand. arg32 of both carries the model's run length, or the
    pending cycles of a refused request for the 0x0D.
  - A memory fault (setting 12) stays in its macro's simulation model until it is cleared, and only one run is
    made while it is set. A second fault in another macro is added by a setting 12 with arg32[31] at 1. Faults
    set during a run act from the operation that the model gives them, and the case checks that the outcome
    holds if they arrive later. A credit pulse placed in a run (setting 13) is counted by the model only from
    the edge at which the counters load after the run.
  - A setting 14 turns the next read, of MBIST_FAIL in a run, into back-to-back reads across the record, which
    may find it without its shared bit in one read at most.
  - A setting 15 holds cw_credit of one channel high for a number of cycles, and the model counts every one of
    them at once. The reads of that channel's CREDIT that follow carry no mask, because the testbench checks
    each against the pulses that the edge it samples has counted.
  - A setting 16 makes the next 0x05 read STATUS back to back while it waits, from arg32 cycles on, and the
    testbench checks STATUS.idle against the last word. The bounds case moves the start and the frame's first beat
    from round to round, so that the reads meet the last word at every phase.
  - A 0x0E with arg8[1] = 1 also reads REVISION in test mode and compares it with data64[63:32]. With arg8[2] = 1
    its MBIST_CONTROL.start write is cut by a control reset, which test_mode must let through as a request.
  - A 0x0E with arg8 = 1 also writes MBIST_CONTROL.start in test mode, offers no beat and reads MBIST_FAIL and
    MBIST_STATUS there.
  - A 0x0E enters test mode as the scan procedure of doc/integration.rst says, runs arg32 cycles of clk_scan with
    scan_en low and leaves test mode with clk_rst_n clocked in by clk_scan pulses. The testbench offers beats
    and control port accesses in every cycle, among them a write of data64[31:0] to the range entry at arg16.
    The model takes it as a clock reset in which nothing reaches the macros.
  - A setting 20 holds consecutive codewords of 16,200 bits of one channel to a bound on the cycles between
    their starts. queue_rate keeps the other channels idle while that channel sends, so that no codeword of
    theirs comes between, and returns every credit 32 cycles after its codeword.
  - A 0x0F compares the reads (data64) and writes (arg32) of macro arg8 since its last 0x0F with the counts of
    its simulation model, or with arg16 = 0 only starts the count again. It follows a 0x05 or a 0x0D, so every
    access of the traffic before it has been made. The model counts data-bank traffic and whole runs only, so
    the link RAM and the range tables are compared across a run alone.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from cwb_model import (  # noqa: E402
    CELL_BYTES, CHANNELS, FAULT_COUPLING, FAULT_DECODER, FAULT_STUCK, FAULT_TRANSITION, FULL_BYTES, LINK_MACRO,
    MACRO_WIDTHS, MBIST_CONTROL, MBIST_CREDIT_LOAD_EDGE, MBIST_FAIL, MBIST_FIRST_OPERATION_EDGE, MBIST_OPERATIONS,
    MBIST_PENDING_CYCLES, MBIST_RUN_CYCLES, MBIST_STATUS, PROFILES, RANGE_BASE, RANGE_MACROS, REVISION,
    CHECKERBOARD, SOLID,
    CwbModel, MemoryFault, mbist_fail_word, range_entry,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"

# Loads made while disabled stay well below the 256 cells of the buffer, because the queue manager can hold
# cells in reserve (a spare tail cell per queue), and an ingress that stalls with enable at 0 never recovers.
PRELOAD_CELLS = 200

OP_WRITE = 0x01
OP_READ = 0x02
OP_BEAT = 0x03
OP_WAIT = 0x04
OP_SETTLE = 0x05
OP_CREDIT = 0x06
OP_SETTING = 0x07
OP_MARK = 0x08
OP_RESET = 0x09
OP_SWITCH = 0x0A
OP_SEGMENT = 0x0B
OP_MBIST_REQUEST = 0x0C
OP_MBIST_WAIT = 0x0D
OP_TEST_MODE = 0x0E
OP_ACCESSES = 0x0F
OP_END = 0x00

SET_CREDIT_RETURN = 1
SET_CW_STALL = 2
SET_NCP_STALL = 3
SET_INGRESS_GAP = 4
SET_WRITE_STROBE = 5
SET_POSTED_WRITE = 6
SET_ROOM_CHECK = 7
SET_CREDIT_LATER = 8
SET_AXI_TIMING = 9
SET_WRITE_BEHIND_READ = 10
SET_RELEASE = 11
SET_MEMORY_FAULT = 12
SET_RUN_PULSE = 13
SET_RECORD_POLL = 14
SET_CREDIT_STRETCH = 15
SET_IDLE_POLL = 16
SET_INTERVAL_BOUND = 20
CREDIT_RETURN_OFF = 0xFFFFFF

# arg8 of an AXI command: SLVERR expected, and taken by the reset before it (setting 11)
EXPECT_ERROR = 0b01
MARKED = 0b10

# arg8 of a self-test request, and of its wait
REQUEST_BACKGROUND = 0b001
REQUEST_REFUSED = 0b010
REQUEST_IN_RUN = 0b100
WAIT_REFUSED = 0b01
WAIT_MEASURED = 0b10

# arg8 of a switch
SWITCH_OFFER = 0b010
SWITCH_IN_RUN = 0b100

RESET_CORE = 1
RESET_CTL = 2
RESET_CLK = 3

CONTROL = 0x0008
MAX_FRAME_CELLS = 0x000C
STATUS = 0x0004


def credit_init(c):
    return 0x0010 + 4 * c


def credit(c):
    return 0x0020 + 4 * c


def cell_limit(c):
    return 0x0030 + 4 * c


def position(c):
    return 0x0040 + 4 * c


def codewords(c):
    return 0x0050 + 4 * c


def range_address(c, p, r):
    return RANGE_BASE + ((c * 8 + p) * 64 + r) * 4


def command(op, arg8=0, arg16=0, arg32=0, data64=0):
    return (op << 120) | (arg8 << 112) | (arg16 << 96) | (arg32 << 64) | data64


class Case:
    def __init__(self, name):
        self.name = name
        self.model = CwbModel()
        self.random = random.Random(name)
        self.commands = []
        self.segment_done = False
        self.since_settle = []
        self.cw_stall = 0
        self.ncp_stall = 0
        self.ingress_gap = 0
        self.credit_delay = [CREDIT_RETURN_OFF] * CHANNELS
        self.cycles = 0
        self.pulse_after_reset = 0
        self.refusal = False
        self.run_pulse = None
        self.run_waited = 0
        self.run_reads = 0
        self.arrived = False
        self.counted = [(0, 0)] * len(MACRO_WIDTHS)
        for c in range(CHANNELS):
            self.setting(SET_CREDIT_RETURN, (c << 24) | CREDIT_RETURN_OFF)

    def emit(self, op, **fields):
        self.commands.append(command(op, **fields))

    def open_segment(self):
        if self.segment_done:
            self.emit(OP_SEGMENT)
            self.model.end_segment()
            self.segment_done = False

    # control port

    def write(self, address, data, strobe=0xF):
        self.open_segment()
        self.model.write(address, data, strobe)
        if strobe != 0xF:
            self.setting(SET_WRITE_STROBE, strobe)
        self.emit(OP_WRITE, arg16=address, arg32=data)
        self.cycles += 12

    def read_then_write(self, read_address, write_address, data, delay=1):
        """The write is offered while the read is pending, so the read still sees the old value."""
        self.open_segment()
        expected = self.model.read(read_address)
        self.model.write(write_address, data)
        self.setting(SET_WRITE_BEHIND_READ, delay)
        self.emit(OP_WRITE, arg16=write_address, arg32=data)
        self.emit(OP_READ, arg16=read_address, arg32=expected, data64=0xFFFFFFFF)
        self.cycles += 24

    def posted_write(self, address, data, applied, delay=0):
        """A write left in flight for the control or clock reset that must follow it. applied says whether the
        core takes it before the reset."""
        self.open_segment()
        if applied:
            self.model.write(address, data)
        self.setting(SET_POSTED_WRITE, delay)
        self.emit(OP_WRITE, arg16=address, arg32=data)
        self.cycles += 12

    def read(self, address, mask=0xFFFFFFFF):
        self.emit(OP_READ, arg16=address, arg32=self.model.read(address) & mask, data64=mask)
        self.cycles += 12

    def set_credit(self, channel, value):
        """The counter load crosses to the core after the write response, so give it time before traffic."""
        self.write(credit_init(channel), value)
        self.wait(16)

    def enable(self, on=True):
        self.write(CONTROL, int(on))

    def program(self, channel, profile, ranges):
        """ranges: (subcarriers, bits per subcarrier), the last one ends the symbol."""
        for r, (count, bits) in enumerate(ranges):
            self.write(range_address(channel, profile, r), range_entry(count, bits, last=r == len(ranges) - 1))

    # ingress

    def frame(self, channel, profile, payload, begin=True, end=True):
        self.open_segment()
        if not self.model.enable:
            self.check_room(channel, len(payload))
        for i in range(0, len(payload), 8):
            chunk = payload[i:i + 8]
            eof = end and i + 8 >= len(payload)
            if not eof and len(chunk) < 8:
                raise ValueError("only the last beat of a frame may be partial")
            sof = begin and i == 0
            data = chunk + bytes(8 - len(chunk))
            self.model.beat(channel, profile, sof, eof, len(chunk), data)
            flags = int(sof) | (int(eof) << 1) | (((len(chunk) - 1) if eof else 0) << 2)
            self.emit(OP_BEAT, arg8=channel | (profile << 2), arg16=flags, data64=int.from_bytes(data, "big"))
        self.cycles += -(-len(payload) // 8) * 100 // (100 - self.ingress_gap)

    def check_room(self, channel, size):
        model = self.model
        needed = -(-size // CELL_BYTES)
        if model.buffer_cells() + needed > PRELOAD_CELLS:
            raise ValueError(f"{self.name}: frame of {size} bytes does not fit the buffer while disabled")
        if model.channel_cells(channel) + needed > model.cell_limit[channel]:
            raise ValueError(f"{self.name}: frame of {size} bytes exceeds CELL_LIMIT[{channel}] while disabled")

    def payload(self, size):
        return self.random.randbytes(size)

    def frames(self, channel, profile, sizes):
        for size in sizes:
            self.frame(channel, profile, self.payload(size))

    # time and traffic

    def wait(self, cycles):
        self.emit(OP_WAIT, arg32=cycles)
        self.cycles += cycles
        if self.model.mbist_running:
            self.run_waited += cycles
        self.drain_if_enabled()

    def drain_if_enabled(self):
        self.since_settle += self.model.drain()

    def settle(self):
        self.drain_if_enabled()
        stall = min(max(self.cw_stall, self.ncp_stall), 90)
        busy = 0
        per_channel = [0] * CHANNELS
        for decision in self.since_settle:
            words = ((decision.dbytes + 247) // 2 + 400) * 100 // (100 - stall)
            delay = self.credit_delay[decision.channel]
            busy += words
            per_channel[decision.channel] += words + (0 if delay == CREDIT_RETURN_OFF else delay)
        expected = max([busy] + per_channel)
        self.emit(OP_SETTLE, arg32=2 * expected + 10000)
        self.cycles += expected
        self.since_settle = []
        self.segment_done = True

    def credit_pulse(self, mask):
        self.open_segment()
        self.model.credit_pulse(mask)
        self.emit(OP_CREDIT, arg8=mask)
        self.cycles += 2

    def setting(self, number, value):
        self.emit(OP_SETTING, arg8=number, arg32=value)
        if number == SET_CREDIT_RETURN:
            channel = value >> 24
            self.credit_delay[channel] = value & 0xFFFFFF
            self.model.auto_credit[channel] = value & 0xFFFFFF != CREDIT_RETURN_OFF
        elif number == SET_CW_STALL:
            self.cw_stall = value
        elif number == SET_NCP_STALL:
            self.ncp_stall = value
        elif number == SET_INGRESS_GAP:
            self.ingress_gap = value

    def credit_later(self, channel, cycles):
        """One pulse that arrives while later commands run. The model counts it at once, so only a channel whose
        queues are loaded by then may get one."""
        self.setting(SET_CREDIT_LATER, (channel << 24) | cycles)
        self.model.credit_pulse(1 << channel)
        self.cycles += 2

    def expect_room(self, channels):
        """in_room of these channels, checked by the testbench in every cycle until the next call. It is taken
        from the model now, so the case must keep it true while the check runs."""
        checked = sum(1 << c for c in channels)
        values = sum(int(self.model.in_room(c)) << c for c in channels)
        self.setting(SET_ROOM_CHECK, (values << 4) | checked)
        return [bool(values >> c & 1) for c in channels]

    def credit_return(self, channel, delay):
        self.setting(SET_CREDIT_RETURN, (channel << 24) | delay)

    def interval_bound(self, channel, cycles):
        """Consecutive codewords of 16,200 bits on the channel must start at most cycles apart, where both ready
        inputs stay at 1 and the channel holds a credit. 0 ends the check."""
        self.setting(SET_INTERVAL_BOUND, (channel << 16 | cycles) if cycles else 0)

    def mark(self, number):
        self.emit(OP_MARK, arg32=number)

    def reset(self, kind, cycles, picoseconds=0):
        """Everything committed so far belongs to the segment that the reset closes."""
        self.drain_if_enabled()
        self.since_settle = []
        self.segment_done = False
        self.model.reset(kind)
        if self.pulse_after_reset:
            self.model.credit_pulse(self.pulse_after_reset)
            self.pulse_after_reset = 0
        self.emit(OP_RESET, arg8=kind, arg32=cycles, data64=picoseconds)
        self.cycles += cycles + 20

    def release(self, offset, beat=True, access=False, lead=0, hold=0, pulse=None, counted=False):
        """Transfers placed around the end of the next reset: the beat that follows it and the marked AXI command
        right after it at offset, or the AXI command lead clk_ctl edges before the rise, the ready inputs in hold
        (bit 0 cw_ready, bit 1 ncp_ready) held at 0 until offset, and one credit pulse on channel pulse."""
        value = offset | int(beat) << 4 | int(access) << 5 | hold << 6 | lead << 16
        if pulse is not None:
            value |= 1 << 8 | int(counted) << 9 | pulse << 12
            self.pulse_after_reset = (1 << pulse) if counted else 0
        self.setting(SET_RELEASE, value)

    def release_write(self, address, data, applied):
        """The marked write of a release: applied whole with OKAY, or not at all with SLVERR."""
        if applied:
            self.model.write(address, data)
        self.emit(OP_WRITE, arg8=MARKED | (0 if applied else EXPECT_ERROR), arg16=address, arg32=data)
        self.cycles += 12

    def release_read(self, address, answered):
        """The marked read of a release: the entry with OKAY, or 0 with SLVERR."""
        value = self.model.read(address) if answered else 0
        self.emit(OP_READ, arg8=MARKED | (0 if answered else EXPECT_ERROR), arg16=address, arg32=value,
                  data64=0xFFFFFFFF)
        self.cycles += 12

    def switch(self, select, offer=True, in_run=False):
        """in_run: during a self-test run, without waiting for STATUS.switch_ready, which stays 0 then."""
        self.open_segment()
        self.model.clock_select = select
        if in_run:
            self.model.mbist_switch()
        self.emit(OP_SWITCH, arg8=select | (SWITCH_OFFER if offer else 0) | (SWITCH_IN_RUN if in_run else 0))
        self.cycles += 60

    # memory self-test

    def mbist_request(self, refused=False, background=False):
        """A request that starts a run, or one refused after its pending cycles because STATUS.switch_ready is 0 or
        CONTROL.enable is 1. A run ends at the next mbist_wait, or at a core or clock reset. background: the
        case goes on with its next commands while the write is under way."""
        self.drain_if_enabled()
        if self.arrived:
            raise ValueError(f"{self.name}: faults set in the last run must be cleared before the next")
        if self.model.mbist_request() == refused:
            raise ValueError(f"{self.name}: the model {'takes' if refused else 'refuses'} a self-test request")
        self.refusal = refused
        self.run_waited = 0
        self.run_reads = 0
        flags = (REQUEST_REFUSED if refused else 0) | (REQUEST_BACKGROUND if background else 0)
        self.emit(OP_MBIST_REQUEST, arg8=flags, arg32=MBIST_RUN_CYCLES)
        self.cycles += 12

    def mbist_ignored(self):
        if not self.model.mbist_running:
            raise ValueError(f"{self.name}: a request is ignored only during a run")
        self.model.mbist_request()
        self.emit(OP_MBIST_REQUEST, arg8=REQUEST_IN_RUN)
        self.cycles += 12

    def mbist_pulse(self, channel, edge):
        """One cw_credit pulse sampled on this clk_core edge of the next run, counted only from the edge at which
        the counters are loaded after it."""
        self.run_pulse = (channel, edge >= MBIST_CREDIT_LOAD_EDGE)
        self.setting(SET_RUN_PULSE, channel << 24 | edge)

    def mbist_so_far(self, cycles):
        """MBIST_STATUS and MBIST_FAIL after a further wait into a run. The reads land some cycles after the
        waits, later with each earlier pair of reads in the run, so the values must hold over that spread."""
        self.wait(cycles)
        self.run_reads += 1
        elapsed = self.run_waited
        values = self.model.mbist_progress(max(0, elapsed - MBIST_FIRST_OPERATION_EDGE))
        if values != self.model.mbist_progress(elapsed + 80 * self.run_reads):
            raise ValueError(f"{self.name}: the run so far changes within the spread of the reads")
        status, fail = values
        self.emit(OP_READ, arg16=MBIST_STATUS, arg32=status, data64=0xFFFFFFFF)
        self.emit(OP_READ, arg16=MBIST_FAIL, arg32=fail, data64=0xFFFFFFFF)
        self.cycles += 24
        return values

    def mbist_poll(self, cycles, span, delay=0):
        """MBIST_FAIL read back to back for span cycles, from delay clk_ctl cycles after a further wait into a
        run. The poll must start before the first failing read and end after it, on the record."""
        self.wait(cycles)
        self.run_reads += 1
        start = self.run_waited
        _, before = self.model.mbist_progress(max(0, start - MBIST_FIRST_OPERATION_EDGE))
        _, record = self.model.mbist_progress(max(0, start - MBIST_FIRST_OPERATION_EDGE) + 2 * delay + 24)
        _, after = self.model.mbist_progress(max(0, start + span - MBIST_FIRST_OPERATION_EDGE))
        if before or record or not after or after != self.model.mbist_progress(start + span + 80)[1]:
            raise ValueError(f"{self.name}: the poll does not cross the record")
        self.setting(SET_RECORD_POLL, span | delay << 16)
        self.emit(OP_READ, arg16=MBIST_FAIL, arg32=after, data64=0xFFFFFFFF)
        self.cycles += span + 2 * delay
        return after

    def mbist_wait(self, measured=True):
        """The end of a refused request's pending cycles, or of a run. A measured run is checked against the
        model's run length."""
        if self.refusal:
            self.emit(OP_MBIST_WAIT, arg8=WAIT_REFUSED, arg32=MBIST_PENDING_CYCLES, data64=400)
            self.cycles += 80
            return None
        flags, first = self.model.mbist_finish()
        if self.run_pulse is not None:
            channel, counted = self.run_pulse
            if counted:
                self.model.credit_pulse(1 << channel)
            self.run_pulse = None
        self.emit(OP_MBIST_WAIT, arg8=WAIT_MEASURED if measured else 0, arg32=MBIST_RUN_CYCLES,
                  data64=3 * MBIST_RUN_CYCLES + 2000)
        self.cycles += MBIST_RUN_CYCLES + 100
        return flags, first

    def memory_fault(self, number, kind, address, bit=0, value=0, other=0):
        """A fault in the simulation model of one macro, until clear_fault."""
        self.memory_faults([(number, kind, address, bit, value, other)])

    def memory_faults(self, faults, in_run=False):
        """Faults in one or two macros at once, as (macro, kind, address, bit, stuck value, other address), until
        clear_fault. The second is added to the first by arg32[31] of its setting. in_run: set after the waits
        into a run, which must come to the same outcome if they arrive up to 80 cycles later."""
        if len(faults) > 2 or len({fault[0] for fault in faults}) != len(faults):
            raise ValueError(f"{self.name}: faults must be in one or two different macros")
        for number, kind, address, bit, value, other in faults:
            if kind == FAULT_COUPLING and bit + 1 >= MACRO_WIDTHS[number] or bit >= MACRO_WIDTHS[number]:
                raise ValueError(f"{self.name}: bit {bit} is outside macro {number}")
        if in_run != self.model.mbist_running:
            raise ValueError(f"{self.name}: faults set {'outside' if in_run else 'in'} a run")

        def arrive(after):
            self.model.memory_faults({number: MemoryFault(kind, address, bit=bit, value=value, other=other,
                                                          after=after)
                                      for number, kind, address, bit, value, other in faults})

        after = max(0, self.run_waited - MBIST_FIRST_OPERATION_EDGE) if in_run else 0
        if in_run:
            arrive(after + 80)
            later = self.model.mbist_progress(MBIST_OPERATIONS)
            arrive(after)
            if self.model.mbist_progress(MBIST_OPERATIONS) != later:
                raise ValueError(f"{self.name}: the run depends on when its faults arrive")
        arrive(after)
        self.arrived = in_run
        for added, (number, kind, address, bit, value, other) in enumerate(faults):
            self.setting(SET_MEMORY_FAULT,
                         number | kind << 4 | value << 7 | address << 8 | other << 16 | bit << 24 | added << 31)

    def clear_fault(self):
        self.arrived = False
        self.model.memory_fault()
        self.setting(SET_MEMORY_FAULT, 0)

    def accesses(self, macros, check=True):
        """Reads and writes of each macro since the last call that named it, or only a new start of its count."""
        model = self.model
        for number in macros:
            reads = model.reads[number] - self.counted[number][0]
            writes = model.writes[number] - self.counted[number][1]
            self.emit(OP_ACCESSES, arg8=number, arg16=int(check), arg32=writes, data64=reads)
            self.counted[number] = (model.reads[number], model.writes[number])

    def test_mode(self, cycles, address, data, request=False, revision=False, cut=False):
        """Test mode with traffic offered, which leaves the block as a clock reset does. The range write offered in
        it must not reach its macro. request: a self-test request is written in test mode too, and MBIST_FAIL is
        read there with its shared bit at 0 and MBIST_STATUS with its refused bit at 0. revision: REVISION is read
        there too. cut: the request's write is cut by a control reset, and test_mode still lets it start a run."""
        self.drain_if_enabled()
        self.since_settle = []
        self.segment_done = False
        self.model.reset(RESET_CLK)
        if revision:
            data |= self.model.read(REVISION) << 32
        flags = int(request) | int(revision) << 1 | int(cut) << 2
        self.emit(OP_TEST_MODE, arg8=flags, arg16=address, arg32=cycles, data64=data)
        self.cycles += 10 * cycles + 100

    def refused_write(self, address, data):
        """A range write that the core answers with SLVERR and does not apply."""
        self.emit(OP_WRITE, arg8=EXPECT_ERROR, arg16=address, arg32=data)
        self.cycles += 12

    def refused_read(self, address):
        self.emit(OP_READ, arg8=EXPECT_ERROR, arg16=address, arg32=0, data64=0xFFFFFFFF)
        self.cycles += 12

    # output

    def write_files(self):
        self.emit(OP_END)
        model = self.model
        segments = len(model.cw[0])
        boundaries = sum(1 for word in self.commands if word >> 120 in (OP_RESET, OP_SEGMENT, OP_TEST_MODE))
        if segments != boundaries + 1:
            raise ValueError(f"{self.name}: {segments} segments for {boundaries} boundaries")
        (CASE_DIR / f"{self.name}.cmd.memh").write_text("".join(f"{word:032x}\n" for word in self.commands))
        for c in range(CHANNELS):
            lines = []
            for segment in model.cw[c]:
                for start, last, odd, data in segment:
                    lines.append(f"{(start << 19) | (last << 18) | (odd << 17) | data:05x}")
                lines.append(f"{1 << 16:05x}")
            (CASE_DIR / f"{self.name}.cw{c}.memh").write_text("\n".join(lines) + "\n")
            lines = []
            for segment in model.ncp[c]:
                lines += [f"{record:09x}" for record in segment]
                lines.append(f"{1 << 32:09x}")
            (CASE_DIR / f"{self.name}.ncp{c}.memh").write_text("\n".join(lines) + "\n")

    def summary(self):
        kinds = {}
        for decision in self.model.decisions:
            kinds[decision.kind] = kinds.get(decision.kind, 0) + 1
        listed = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        return f"{self.name:14s} {len(self.commands):5d} commands  about {self.cycles:6d} cycles  codewords: {listed}"


# bit loadings (subcarriers, bits per subcarrier)

LOADING = {
    # 43,200 bits
    (0, 0): [(32, 0), (1800, 12), (16, 0), (1800, 12), (32, 0)],
    # 38,000 bits
    (1, 3): [(20, 0), (3800, 10), (20, 0)],
    # 28,000 bits
    (2, 5): [(64, 0), (1000, 11), (1000, 9), (1000, 8), (64, 0)],
    # 28,200 bits
    (3, 6): [(3000, 8), (100, 0), (700, 6)],
}

# channel 0 of the shortening case: 32,200 and 14,000 bits on one subcarrier plan
SHORT_PLAN_0 = [(40, 0), (1400, None), (24, 0), (1400, None), (40, 0)]
SHORT_BITS_0 = {0: (12, 11), 3: (6, 4)}
# channel 1: 27,100, 34,800 and 17,400 bits
SHORT_PLAN_1 = [(100, 0), (1200, None), (200, None), (30, 0), (1500, None), (60, 0)]
SHORT_BITS_1 = {1: (10, 8, 9), 4: (12, 12, 12), 6: (6, 6, 6)}


def plan_loading(plan, bits):
    loading = []
    values = iter(bits)
    for count, fixed in plan:
        loading.append((count, next(values) if fixed is None else fixed))
    return loading


def frame_sizes(generator, total, low, high):
    """Random frame sizes that add up to total exactly."""
    sizes = []
    while total > high:
        size = generator.randint(low, min(high, total - low)) if total >= 2 * low else total // 2
        sizes.append(size)
        total -= size
    return sizes + [total]


# Transfers around the end of a reset: offsets 0 to 6 of the port's clock after the reset input rises, and range
# accesses that go up before the rise of a core reset. The outcomes are those of doc/interface.rst (Resets). A
# pulse at offset k is sampled on edge k + 1 and counts from the edge that loads the counters, and a range access
# that goes up RANGE_ERROR_LEAD clk_ctl edges or more before the rise meets the core still in reset.
RELEASE_OFFSETS = range(7)
RANGE_LEADS = (4, 3, 2, 1)
RANGE_ERROR_LEAD = 3
CORE_LOAD_EDGE = 3
CLOCK_LOAD_EDGE = 16

# the access of each round, with the ready inputs held at 0 until the offset (bit 0 cw_ready, bit 1 ncp_ready)
RELEASE_ACCESSES = [("register", "write", 0b11), ("register", "read", 0b01), ("range", "write", 0b10),
                    ("range", "read", 0b00)]

# short symbols, so that the codewords of the rounds stay short
ROUND_SYMBOL = [(120, 10), (40, 0), (100, 12)]


def release_rounds(case, kind, round_setup, pulse_channel, register, ranges):
    """One round for each offset and access. round_setup(case) leaves traffic under way and returns the beats
    that follow the reset, as (channel, profile, payload, begin). The accesses go to the register and to the
    16 entries of the (channel, profile) ranges in turn."""
    load_edge = {RESET_CORE: CORE_LOAD_EDGE, RESET_CTL: 0, RESET_CLK: CLOCK_LOAD_EDGE}[kind]
    rounds = [(offset, 0, access) for offset in RELEASE_OFFSETS for access in RELEASE_ACCESSES]
    if kind == RESET_CORE:
        rounds += [(0, lead, access) for lead in RANGE_LEADS for access in RELEASE_ACCESSES if access[0] == "range"]
    if kind == RESET_CLK:
        rounds += [(load_edge - 1 + step, 0, RELEASE_ACCESSES[1]) for step in (-1, 0)]
    for number, (offset, lead, access) in enumerate(rounds):
        case.release(offset, access=True, lead=lead, hold=access[2], pulse=pulse_channel,
                     counted=offset + 1 >= load_edge)
        channel, profile, payload, begin = round_setup(case)
        case.reset(kind, 24 if kind != RESET_CLK else 30)
        space, direction, _ = access
        address = register if space == "register" else range_address(*ranges, number % 16)
        answered = lead < RANGE_ERROR_LEAD
        if direction == "write":
            value = 0x3700_0000 | number << 8 | offset << 4 | lead if space == "range" else 57 + number % 64
            case.release_write(address, value, applied=answered)
        else:
            case.release_read(address, answered)
        case.frame(channel, profile, payload, begin=begin)
        if not case.model.enable:
            case.wait(200)
            case.enable()
        case.settle()
        case.read(credit(pulse_channel), 0xFF)
        case.read(address)


# cases

def case_workload():
    case = Case("workload")
    channels = [(0, 0), (1, 3), (2, 5), (3, 6)]
    for c, p in channels:
        case.program(c, p, LOADING[(c, p)])
        case.credit_return(c, 64)

    # one and a half codewords are loaded while disabled, the rest streams in behind the packer
    preload = {}
    rest = {}
    for c, _ in channels:
        extra = case.random.randint(700, 1000)
        preload[c] = frame_sizes(case.random, FULL_BYTES + extra, 300, 1518)
        rest[c] = frame_sizes(case.random, 2 * FULL_BYTES - extra, 300, 1518)

    for c, p in channels:
        case.frames(c, p, preload[c])
    case.mark(1)
    case.enable()

    while any(rest.values()):
        for c, p in channels:
            if rest[c]:
                case.frame(c, p, case.payload(rest[c].pop(0)))
    case.settle()
    case.mark(2)
    case.wait(2000)
    case.mark(3)

    for c, _ in channels:
        case.read(codewords(c))
        case.read(position(c), 0x1FFF)
        case.read(credit(c), 0xFF)
    case.read(STATUS, 0x1F)
    return case


def case_shortening():
    case = Case("shortening")
    for p, bits in SHORT_BITS_0.items():
        case.program(0, p, plan_loading(SHORT_PLAN_0, bits))
    for p, bits in SHORT_BITS_1.items():
        case.program(1, p, plan_loading(SHORT_PLAN_1, bits))
    for c in (0, 1):
        case.credit_return(c, 32)
    case.enable()
    model = case.model

    def single(channel, profile, size):
        case.frame(channel, profile, case.payload(size))
        case.settle()
        case.read(position(channel), 0x1FFF)

    # channel 0, with a symbol smaller than a codeword on profile 3
    single(0, 0, 101)
    single(0, 0, 77)
    single(0, 3, 45)
    case.enable(False)
    case.frames(0, 3, [600, 600, 401])
    case.enable()
    case.settle()
    single(0, 0, 333)
    single(0, 3, 1)

    # channel 1, where a padded codeword leaves less than the overhead in the symbol
    single(1, 6, 1)
    single(1, 6, 333)
    single(1, 1, 1200)
    single(1, 4, 1501)
    single(1, 1, 999)

    # all three profiles at once, served in round-robin order
    case.enable(False)
    case.frames(1, 1, [500])
    case.frames(1, 4, [64])
    case.frames(1, 6, [99, 100])
    case.enable()
    case.settle()
    case.read(codewords(0))
    case.read(codewords(1))

    # frames-only codewords from every queue, over symbols of 100 to 6,036 bits, and four symbols of 18 and
    # 64 ranges
    case.enable(False)
    for c in (2, 3):
        case.credit_return(c, 32)
    for c in range(CHANNELS):
        for p in range(PROFILES):
            q = 8 * c + p
            case.program(c, p, [(3 * q + 7, 0), (100 + 13 * q, 1 + (5 * q) % 12), (9, 0)])
    for c, p in ((0, 5), (1, 6), (2, 7)):
        case.program(c, p, [(7 + r, r % 3 * 2) for r in range(18)])
    case.program(3, 6, [(3, r % 4) for r in range(64)])

    # Each queue alone holds a frame while STATUS is read. 25 and 115 bytes end the BCH codeword on the first
    # byte of an LDPC block, in the middle of a word.
    for c in range(CHANNELS):
        for p in range(PROFILES):
            case.enable(False)
            case.frames(c, p, [{3: 25, 12: 115}.get(8 * c + p, case.random.randint(1, 190))])
            case.read(STATUS, 0x1)
            case.enable()
            case.settle()

    # a second round, in which every queue's tail has moved since its last frame, and the records pile up
    # behind a stalled NCP port
    case.enable(False)
    for c in range(CHANNELS):
        for p in range(PROFILES):
            case.frames(c, p, [case.random.randint(1, 190)])
    case.setting(SET_NCP_STALL, 100)
    case.enable()
    case.wait(3000)
    case.setting(SET_NCP_STALL, 0)
    case.settle()
    for c in range(CHANNELS):
        case.read(codewords(c))
        case.read(position(c), 0x1FFF)

    # one-byte codewords on symbols under 1,968 bits, which the pipeline holds several of, so that their
    # records fill the record queue while the NCP port is stalled
    case.enable(False)
    for c, p in ((0, 0), (0, 1), (0, 2), (0, 3), (1, 0), (1, 2), (1, 3), (1, 4)):
        case.frames(c, p, [1])
    case.setting(SET_NCP_STALL, 100)
    case.enable()
    case.wait(3000)
    case.setting(SET_NCP_STALL, 0)
    case.settle()
    if any(d.dbytes != 1 for d in model.decisions[-8:]):
        raise ValueError("shortening: a one-byte codeword was padded")
    if not {25, 115} <= {d.dbytes for d in model.decisions}:
        raise ValueError("shortening: no codeword ends on the first byte of an LDPC block")

    kinds = {d.kind for d in model.decisions}
    missing = {"padded", "shortened", "shortened-unpadded", "below-overhead"} - kinds
    if missing:
        raise ValueError(f"shortening case misses {sorted(missing)}")
    return case


# one range of 100 subcarriers at 4 bits, which ends the symbol
SHORT_FRAME_SYMBOL = [(100, 4)]
SHORT_FRAME_SIZES = (8, 9, 12, 14, 16)


def case_short_frames():
    case = Case("short_frames")
    model = case.model
    case.program(3, 1, SHORT_FRAME_SYMBOL)
    case.program(2, 4, [(40, 0), (2000, 10), (40, 0)])
    for p in range(len(SHORT_FRAME_SIZES)):
        case.program(1, p, SHORT_FRAME_SYMBOL)
    case.program(0, 2, ROUND_SYMBOL)
    for c in range(CHANNELS):
        case.credit_return(c, 32)

    def one_byte_frames():
        case.write(MAX_FRAME_CELLS, 1)
        case.frames(3, 1, [1] * 40)
        case.enable()
        case.settle()
        case.enable(False)
        case.read(codewords(3))
        case.read(position(3), 0x1FFF)
        fed = [d.cbytes for d in model.decisions[-2:]]
        if fed != [21, 19]:
            raise ValueError(f"short_frames: 40 one-byte frames go as {fed}")

    # the reported input: CREDIT_INIT at reset and both ready inputs high
    one_byte_frames()

    # five-byte frames up to a raised cell limit
    case.write(cell_limit(3), 190)
    case.frames(3, 1, [5] * 190)
    case.enable()
    case.settle()
    case.enable(False)
    case.read(codewords(3))
    if [d.cbytes for d in model.decisions[-24:]] != [40] * 23 + [30]:
        raise ValueError("short_frames: five-byte frames are not cut to 40 bytes")
    case.write(cell_limit(3), 56)

    # A 1,500-byte frame and one-byte frames, a padded codeword on the large symbol. The lead that the long
    # frame's cells build carries one of them.
    case.write(MAX_FRAME_CELLS, 32)
    case.write(cell_limit(2), 200)
    long_first = len(model.decisions)
    case.frames(2, 4, [1500] + [1] * 176)
    case.enable()
    case.settle()
    case.enable(False)
    case.write(cell_limit(2), 56)
    case.read(codewords(2))
    case.read(position(2), 0x1FFF)
    if (model.decisions[long_first].cbytes, model.decisions[long_first].dbytes) != (1501, FULL_BYTES):
        raise ValueError("short_frames: the long frame's codeword is not cut after one one-byte frame")

    # one queue for each frame size, served in round-robin order
    for p, size in enumerate(SHORT_FRAME_SIZES):
        case.frames(1, p, [size] * 10)
    case.enable()
    case.settle()
    case.enable(False)
    case.read(codewords(1))
    case.read(position(1), 0x1FFF)
    first = {}
    for decision in model.decisions:
        if decision.channel == 1:
            first.setdefault(decision.profile, decision.cbytes)
    if [first[p] for p in range(len(SHORT_FRAME_SIZES))] != [56, 36, 48, 140, 160]:
        raise ValueError(f"short_frames: the first codewords of the five sizes take {first}")

    # A long frame whose full codeword ends 11 bytes before the end of its last cell, then one-byte frames,
    # so that the walk starts inside a cell
    case.write(MAX_FRAME_CELLS, 32)
    case.write(cell_limit(2), 120)
    inside_first = len(model.decisions)
    case.frames(2, 4, [1790] + [1] * 60)
    case.enable()
    case.settle()
    case.enable(False)
    case.write(cell_limit(2), 56)
    case.read(codewords(2))
    if [d.cbytes for d in model.decisions[inside_first:inside_first + 2]] != [None, 21]:
        raise ValueError("short_frames: the walk from inside a cell does not end after 21 bytes")

    # frames drawn from sizes at the limits of the walk, in one queue
    mixed_first = len(model.decisions)
    case.frames(1, 0, [case.random.choice((1, 13, 14, 39, 40, 41, 64, 65, 70)) for _ in range(40)])
    case.enable()
    case.settle()
    case.enable(False)
    case.read(codewords(1))
    case.read(position(1), 0x1FFF)
    if len(model.decisions) - mixed_first < 2:
        raise ValueError("short_frames: the mixed frames are not cut")

    # Four one-byte frames and four of 64 bytes in turn, so that each cell's link entry differs from the
    # entry four cells before it, which the cells allocated in a row give the walk if it read a wrong address.
    turn_first = len(model.decisions)
    case.frames(1, 1, ([1] * 4 + [64] * 4) * 5)
    case.enable()
    case.settle()
    case.enable(False)
    case.read(codewords(1))
    if len(model.decisions) - turn_first < 2:
        raise ValueError("short_frames: the frames in turn are not cut")

    # Single-beat frames on channel 0 while channel 3 streams cut codewords. Each frame has gone before the
    # next arrives, because the wait is longer than a few codewords of the other channel.
    case.write(MAX_FRAME_CELLS, 1)
    case.write(cell_limit(3), 150)
    case.frames(3, 1, [1] * 120 + [3] * 30)
    case.enable()
    for size in range(1, 9):
        case.frame(0, 2, case.payload(size))
        case.wait(1500)
    case.settle()
    case.enable(False)
    case.write(cell_limit(3), 56)
    case.read(codewords(0))
    case.read(codewords(3))

    # Single-beat frames to channels 0 to 2, whose credit is held at 0, arrive back to back while channel 3
    # streams one-byte frames, so that ingress link writes take the link RAM from the queue reader as often
    # as the ingress allows. The held frames go out once the credit is given back.
    for c in range(3):
        case.set_credit(c, 0)
    case.write(MAX_FRAME_CELLS, 1)
    case.frames(3, 1, [1] * 56)
    case.enable()
    held = [(1, p, 10) for p in range(len(SHORT_FRAME_SIZES))] + [(2, 4, 20), (0, 2, 20)]
    for _ in range(10):
        for c, p, count in held:
            case.frames(c, p, [case.random.randint(1, 8) for _ in range(count // 10)])
    for c in range(3):
        case.set_credit(c, 4)
    case.settle()
    case.enable(False)
    for c in range(CHANNELS):
        case.read(codewords(c))

    # A full codeword of a long frame leaves its queue's head inside the frame, with one credit so that the
    # rest waits. A core reset must clear that head, so the frame sent after it has its pointer at 0.
    case.set_credit(2, 1)
    case.write(MAX_FRAME_CELLS, 32)
    case.frames(2, 4, [1800])
    case.enable()
    case.wait(3000)
    case.reset(RESET_CORE, 24)
    case.frame(2, 4, case.payload(100))
    case.settle()
    case.enable(False)
    case.set_credit(2, 4)
    case.read(codewords(2))

    # Full codewords whose range reaches the first cell of a frame still arriving. The frame's first four
    # beats come before the decision and the rest well after the walk, so the walk always finds that cell
    # open. A last cell of 22 bytes before it ends the codeword there, one of 42 bytes does not. The last
    # round holds the rest past the end of the full codeword, whose last bytes then come from the open cell.
    case.write(cell_limit(3), 110)
    for size, hold, expected in ((1750, 400, [1750, 500]), (1770, 400, [None, 491]), (1770, 1600, [None, 491])):
        later = case.payload(500)
        open_first = len(model.decisions)
        case.frames(3, 1, [size])
        case.frame(3, 1, later[:32], end=False)
        if model.queues[3 * PROFILES + 1].total_bytes() < FULL_BYTES:
            raise ValueError("short_frames: the queue holds less than a full codeword before the open cell")
        case.enable()
        case.wait(hold)
        case.frame(3, 1, later[32:], begin=False)
        case.settle()
        case.enable(False)
        case.read(codewords(3))
        fed = [d.cbytes for d in model.decisions[open_first:]]
        if fed != expected:
            raise ValueError(f"short_frames: a {size}-byte frame before an open cell goes as {fed}")

    # Five-byte frames ahead of a long frame, so that the queue holds a full codeword at each of the first
    # five decisions and every one of them is cut after eight frames
    full_first = len(model.decisions)
    case.frames(3, 1, [5] * 40 + [1750])
    case.enable()
    case.settle()
    case.enable(False)
    case.write(cell_limit(3), 56)
    case.read(codewords(3))
    case.read(position(3), 0x1FFF)
    made = model.decisions[full_first:]
    if [d.cbytes for d in made] != [40] * 5 + [1750] or any(d.kind == "full" for d in made):
        raise ValueError("short_frames: the five-byte frames ahead of a long frame are not cut to 40 bytes")

    # the reported input in reduced mode, then in full mode with cw_ready stalls
    case.switch(1, offer=False)
    one_byte_frames()
    case.switch(0, offer=False)
    case.setting(SET_CW_STALL, 50)
    one_byte_frames()
    case.setting(SET_CW_STALL, 0)
    return case


def case_long_frames():
    case = Case("long_frames")
    case.program(0, 2, [(16, 0), (2000, 10), (16, 0)])
    case.program(1, 7, [(1000, 8), (40, 0), (2000, 9)])
    case.write(MAX_FRAME_CELLS, 266)
    case.write(cell_limit(0), 511)
    case.write(cell_limit(1), 300)
    for c in (0, 1):
        case.credit_return(c, 32)
    case.enable()

    # the ingress runs slower than the queue reader, which catches up with the frame's open cell
    case.setting(SET_INGRESS_GAP, 50)
    case.frame(0, 2, case.payload(17000))
    case.setting(SET_INGRESS_GAP, 0)
    case.frame(1, 7, case.payload(4000))
    case.settle()
    case.read(codewords(0))
    case.read(codewords(1))
    case.read(position(0), 0x1FFF)
    case.read(position(1), 0x1FFF)
    return case


def case_open_frame():
    case = Case("open_frame")
    case.program(2, 1, [(50, 0), (2500, 10), (50, 0)])
    case.program(3, 2, [(1200, 12), (1200, 6)])
    for c in (2, 3):
        case.credit_return(c, 32)
    case.enable()

    # a frame shorter than a codeword waits for its end
    first = case.payload(805)
    case.frame(2, 1, first[:800], end=False)
    case.wait(3000)
    case.read(codewords(2))
    case.read(STATUS, 0x1)
    case.frame(2, 1, first[800:], begin=False)
    case.settle()

    # A longer one sends a full codeword while it is still open. Its end then gives the queue head the
    # length that the next codeword's pointer needs.
    second = case.payload(2003)
    case.frame(3, 2, second[:2000], end=False)
    case.wait(3000)
    case.read(codewords(3))
    case.read(STATUS, 0x1)
    case.enable(False)
    case.frame(3, 2, second[2000:], begin=False)
    case.frames(3, 2, [300])
    case.enable()
    case.settle()

    # with the egress slowed, the queue reader is still in the open cell when the frame goes on. The wait
    # puts the resumed beats inside that stretch, which lasts about 200 cycles, so it must be retuned
    # when the pipeline's latency changes; the expected words do not depend on it.
    third = case.payload(2400)
    case.setting(SET_CW_STALL, 90)
    case.frame(2, 1, third[:1784], end=False)
    case.wait(8530)
    case.frame(2, 1, third[1784:], begin=False)
    case.setting(SET_CW_STALL, 0)
    case.settle()
    case.read(codewords(2))
    case.read(codewords(3))
    return case


def case_ncp_pointers():
    case = Case("ncp_pointers")
    case.program(2, 0, [(100, 0), (3000, 11), (100, 0)])
    case.program(3, 4, [(2000, 10), (2000, 8)])
    for c in (2, 3):
        case.write(cell_limit(c), 256)
        case.credit_return(c, 32)

    # frames that cross codeword boundaries
    case.frames(2, 0, [1518, 900, 618, 64, 1200, 2200, 333])
    case.frames(3, 4, [1779, 3700, 100])
    case.enable()
    case.settle()

    # a lone frame, whose rest gets no pointer
    case.frames(3, 4, [2000])
    case.settle()
    case.read(codewords(2))
    case.read(codewords(3))
    case.enable(False)
    model = case.model
    case.write(MAX_FRAME_CELLS, 60)

    # A full codeword of a 51-byte frame and 27 whole cells of the next, so the next codeword starts at a
    # cell start that is not a frame start and gets no pointer
    edge_first = len(model.decisions)
    case.frames(2, 0, [51, 3000])
    case.enable()
    case.settle()
    case.enable(False)
    made = [(d.cbytes, d.pointer_valid, d.pointer) for d in model.decisions[edge_first:]]
    if made != [(None, True, 0), (1272, False, 0)]:
        raise ValueError(f"ncp_pointers: the codeword from a cell start inside a frame goes as {made}")

    # A codeword that starts inside a frame and is cut before the first cell of the next frame, which is still
    # open at the walk because its last beats come well after it. No lead covers the open cell, since the
    # frame ends in a cell of 20 bytes, and the frame start past the cut gives no pointer.
    cut_first = len(model.decisions)
    later = case.payload(300)
    case.frames(2, 0, [3540])
    case.frame(2, 0, later[:32], end=False)
    case.enable()
    case.wait(3000)
    case.frame(2, 0, later[32:], begin=False)
    case.settle()
    case.enable(False)
    made = [(d.cbytes, d.pointer_valid, d.pointer) for d in model.decisions[cut_first:]]
    if made != [(None, True, 0), (1761, False, 0), (300, True, 0)]:
        raise ValueError(f"ncp_pointers: the cut before an open frame goes as {made}")

    # Seven-byte frames pass through every cell of the free list first, so a reused cell holds a stale link
    # entry of 7 bytes. The full codeword then ends 7 bytes into the first cell of a frame still arriving,
    # which the walk reads on into after the 44-byte last cell of a 1,772-byte frame. The walk must stop
    # inside that open cell, although the stale entry's byte count matches the stop.
    case.program(3, 1, SHORT_FRAME_SYMBOL)
    case.write(MAX_FRAME_CELLS, 1)
    for _ in range(2):
        case.frames(3, 1, [7] * 120)
        case.enable()
        case.settle()
        case.enable(False)
    case.write(MAX_FRAME_CELLS, 32)
    stale_first = len(model.decisions)
    later = case.payload(200)
    case.frames(2, 0, [1772])
    case.frame(2, 0, later[:16], end=False)
    case.enable()
    case.wait(2000)
    case.frame(2, 0, later[16:], begin=False)
    case.settle()
    case.enable(False)
    made = [d.cbytes for d in model.decisions[stale_first:]]
    if made != [None, 193]:
        raise ValueError(f"ncp_pointers: the stop inside an open cell goes as {made}")
    case.read(codewords(2))
    case.read(codewords(3))
    return case


# one full codeword per 1,013 clk_core cycles from a single queue, the words of a codeword of 16,200 bits
FULL_INTERVAL = 1013
RATE_SYMBOL = [(40, 0), (4000, 12), (40, 0)]


def case_queue_rate():
    case = Case("queue_rate")
    model = case.model
    case.program(2, 4, RATE_SYMBOL)
    case.program(3, 1, SHORT_FRAME_SYMBOL)
    for c in range(CHANNELS):
        case.credit_return(c, 32)
    case.interval_bound(2, FULL_INTERVAL)

    def back_to_back(first):
        made = [d.kind for d in model.decisions[first:] if d.channel == 2]
        return sum(a in ("full", "padded") and b in ("full", "padded") for a, b in zip(made, made[1:]))

    # A backlog of 18-byte frames, one cell each, so the walk of every full codeword reads about 100 link
    # entries while the codeword before it is read
    backlog_first = len(model.decisions)
    case.write(MAX_FRAME_CELLS, 1)
    case.write(cell_limit(2), 215)
    case.frames(2, 4, [18] * 198)
    case.enable()
    case.settle()
    case.enable(False)
    if back_to_back(backlog_first) < 1:
        raise ValueError("queue_rate: the backlog gives no two full codewords in a row")

    # 240 one-byte cells pass through first, so that the free list refills by link reads during the walk
    case.write(cell_limit(3), 150)
    for _ in range(2):
        case.frames(3, 1, [1] * 120)
        case.enable()
        case.settle()
        case.enable(False)
    case.write(cell_limit(3), 56)

    # The densest walk the feed limit allows behind a long frame: 20 one-byte cells in hand at the start and
    # then 14-byte cells, 146 link entries in all
    dense_first = len(model.decisions)
    case.write(MAX_FRAME_CELLS, 32)
    case.write(cell_limit(2), 200)
    case.frames(2, 4, [FULL_BYTES] + [1] * 20 + [14] * 128)
    case.enable()
    case.settle()
    case.enable(False)
    case.write(cell_limit(2), 56)
    if back_to_back(dense_first) < 1:
        raise ValueError("queue_rate: the dense walk gives no two full codewords in a row")
    case.read(codewords(2))
    case.read(position(2), 0x1FFF)
    return case


def case_credits():
    case = Case("credits")
    for c in range(CHANNELS):
        case.program(c, 0, [(24, 0), (3000, 10), (24, 0)])
    for c in (0, 1):
        case.set_credit(c, 1)
        case.write(cell_limit(c), 128)
    case.credit_return(0, 40)
    case.credit_return(1, 3000)

    # channel 1 gets its credit back slowly and must not hold channel 0
    for c in (0, 1):
        case.frames(c, 0, frame_sizes(case.random, 3 * FULL_BYTES, 900, 1518))
    case.enable()
    case.settle()
    case.read(codewords(0))
    case.read(codewords(1))

    # credits returned while idle are counted, and saturate
    case.set_credit(2, 0)
    case.read(credit(2), 0xFF)
    case.set_credit(3, 254)
    for _ in range(3):
        case.credit_pulse(0b1100)
        case.wait(20)
    case.read(credit(2), 0xFF)
    case.read(credit(3), 0xFF)
    case.frames(2, 0, [700])
    case.settle()
    case.read(credit(2), 0xFF)

    # without credit a frame waits for a pulse
    case.set_credit(3, 0)
    case.frames(3, 0, [300])
    case.wait(2000)
    case.read(codewords(3))
    case.read(STATUS, 0x1)
    case.credit_pulse(0b1000)
    case.settle()
    case.read(codewords(3))
    case.read(credit(3), 0xFF)

    # channel 3 held at its cell limit without credit
    for c in (1, 2):
        for p in (1, 2):
            case.program(c, p, [(24, 0), (3000, 10), (24, 0)])
    case.write(MAX_FRAME_CELLS, 28)
    case.write(cell_limit(1), 256)
    case.write(cell_limit(2), 256)
    case.write(cell_limit(3), 40)
    for c in (1, 2, 3):
        case.set_credit(c, 0)
    case.credit_return(1, 40)
    case.frames(3, 0, [600, 600])
    if case.expect_room(range(CHANNELS)) != [True, True, True, False]:
        raise ValueError("credits: channel 3 is not held at its cell limit")

    # complete frames without credit on channels 1 and 2 and an open frame on channel 0 fill the buffer, and
    # channel 1 must be served for the open frame to go on
    for c, p, count in ((1, 0, 2), (1, 1, 2), (1, 2, 1), (2, 0, 2), (2, 1, 1)):
        case.frames(c, p, [1500] * count)
    if case.model.buffer_cells() + 27 <= 225:
        raise ValueError("credits: the open frame would not fill the buffer")
    case.credit_later(1, 1500)
    case.mark(1)
    case.frame(0, 0, case.payload(1700))
    case.mark(2)
    case.wait(3000)

    # then channels 2 and 3 drain
    case.expect_room([])
    case.set_credit(2, 4)
    case.set_credit(3, 4)
    case.settle()
    for c in (1, 2, 3):
        case.read(codewords(c))
    return case


def case_backpressure():
    case = Case("backpressure")
    case.program(0, 5, [(3000, 12)])
    case.program(1, 2, [(10, 0), (2000, 8), (10, 0), (1000, 6)])
    case.program(2, 3, [(1500, 4), (1500, 10)])
    case.program(3, 1, [(500, 0), (2500, 9)])
    for c in range(CHANNELS):
        case.write(cell_limit(c), 128)
        case.credit_return(c, 100)
    case.setting(SET_CW_STALL, 30)
    case.setting(SET_NCP_STALL, 50)
    case.setting(SET_INGRESS_GAP, 25)

    # no channel comes near its limit here, so in_room stays high through the traffic
    case.expect_room(range(CHANNELS))

    case.frames(0, 5, [500, 779, 500])
    case.frames(1, 2, frame_sizes(case.random, 2 * FULL_BYTES + 700, 200, 1500))
    case.frames(2, 3, [1001])
    case.frames(3, 1, [100, 201, 302])
    case.enable()
    case.settle()

    case.frames(2, 3, [1777])
    case.frames(0, 5, [55])
    case.settle()
    case.read(codewords(1))
    return case


def case_reset_core():
    case = Case("reset_core")
    case.program(0, 0, [(32, 0), (3600, 12), (32, 0)])
    case.program(1, 1, [(2000, 9), (8, 0), (2000, 7)])
    for c in (0, 1):
        case.write(cell_limit(c), 128)
    case.frames(0, 0, frame_sizes(case.random, 3 * FULL_BYTES, 300, 1518))
    case.frames(1, 1, frame_sizes(case.random, 2 * FULL_BYTES + 900, 300, 1518))
    case.enable()
    case.wait(1500)

    case.reset(RESET_CORE, 24, picoseconds=60)
    case.frame(0, 0, case.payload(333))
    case.frame(1, 1, case.payload(1200))
    case.settle()
    case.read(CONTROL, 0x1)
    case.read(credit_init(0), 0xFF)
    case.read(credit(0), 0xFF)
    case.read(credit(1), 0xFF)
    case.read(position(0), 0x1FFF)
    case.read(position(1), 0x1FFF)
    case.read(range_address(0, 0, 1))
    case.read(range_address(1, 1, 2))

    # a core reset with the ingress quiet, so in_ready has to rise with nothing to wake the block
    case.reset(RESET_CORE, 24)
    case.wait(16)
    case.frame(0, 0, case.payload(500))
    case.settle()
    case.read(position(0), 0x1FFF)

    # Transfers around the end of a core reset that cuts a codeword and a frame. The ranges of profile 7 of
    # channel 3 are read and written by the rounds only.
    case.program(0, 3, ROUND_SYMBOL)
    case.program(1, 4, ROUND_SYMBOL)
    for r in range(16):
        case.write(range_address(3, 7, r), 0x0001_0000 | r)

    def core_round(case):
        case.frames(0, 3, [600])
        cut = case.payload(320)
        case.frame(1, 4, cut, end=False)
        return 1, 4, case.payload(150), True

    release_rounds(case, RESET_CORE, core_round, 3, cell_limit(3), (3, 7))
    return case


def case_reset_ctl():
    case = Case("reset_ctl")
    case.program(0, 0, [(16, 0), (3000, 10), (16, 0)])
    case.set_credit(0, 6)
    case.write(MAX_FRAME_CELLS, 40)
    case.write(cell_limit(0), 100)
    case.setting(SET_CW_STALL, 100)

    # one full codeword and the open rest of a frame
    case.frame(0, 0, case.payload(1000))
    second = case.payload(1781)
    case.frame(0, 0, second[:1280], end=False)
    case.enable()
    case.wait(600)
    case.read(credit(0), 0xFF)

    # a range write still in flight when the reset arrives, before the core has taken it, is dropped
    case.write(range_address(0, 5, 2), 0x0001_0001)
    case.posted_write(range_address(0, 5, 2), 0x0007_0123, applied=False)
    case.reset(RESET_CTL, 40, picoseconds=80)
    case.read(range_address(0, 5, 2))
    case.read(CONTROL, 0x1)
    case.read(credit_init(0), 0xFF)
    case.read(MAX_FRAME_CELLS, 0x1FF)
    case.read(cell_limit(0), 0x1FF)
    case.read(credit(0), 0xFF)
    case.read(range_address(0, 0, 1))

    # the committed codeword leaves with enable at 0, and the rest waits for enable
    case.setting(SET_CW_STALL, 0)
    case.frame(0, 0, second[1280:], begin=False)
    case.wait(3000)
    case.enable()
    case.settle()
    case.read(credit(0), 0xFF)
    case.read(position(0), 0x1FFF)

    # one taken just before the reset completes without its response
    case.posted_write(range_address(0, 5, 2), 0x0009_0456, applied=True, delay=1)
    case.reset(RESET_CTL, 20)
    case.read(range_address(0, 5, 2))
    case.read(CONTROL, 0x1)

    # Transfers around the end of a control reset that meets a committed codeword and an open frame, which
    # both go on through it. The frame's next beat is the one placed at the offset.
    case.program(0, 1, ROUND_SYMBOL)
    case.credit_return(0, 40)
    for r in range(16):
        case.write(range_address(3, 7, r), 0x0002_0000 | r)

    def control_round(case):
        case.enable()
        case.frames(0, 1, [500])
        frame = case.payload(300)
        case.frame(0, 1, frame[:200], end=False)
        case.wait(300)
        return 0, 1, frame[200:], False

    release_rounds(case, RESET_CTL, control_round, 3, cell_limit(3), (3, 7))
    return case


def case_reset_clk():
    case = Case("reset_clk")
    case.program(2, 3, [(40, 0), (2000, 11), (1000, 6)])
    case.program(3, 0, [(3500, 10)])
    for c in (2, 3):
        case.write(cell_limit(c), 128)
    case.frames(2, 3, frame_sizes(case.random, 2 * FULL_BYTES + 600, 200, 1518))
    case.frames(3, 0, frame_sizes(case.random, 2 * FULL_BYTES, 200, 1518))
    case.enable()
    case.wait(1400)

    case.reset(RESET_CLK, 30)
    case.read(0x0000)
    case.read(CONTROL, 0x1)
    case.read(credit_init(2), 0xFF)
    case.read(cell_limit(2), 0x1FF)
    case.read(range_address(2, 3, 1))
    case.enable()
    case.frame(2, 3, case.payload(250))
    case.settle()
    case.read(credit(2), 0xFF)
    case.read(position(2), 0x1FFF)
    case.read(STATUS, 0x1F)

    # transfers around the end of a clock reset that cuts a codeword and a frame
    case.program(2, 4, ROUND_SYMBOL)
    case.program(3, 5, ROUND_SYMBOL)
    for r in range(16):
        case.write(range_address(1, 7, r), 0x0003_0000 | r)

    def clock_round(case):
        case.enable()
        case.frames(2, 4, [500])
        cut = case.payload(200)
        case.frame(3, 5, cut, end=False)
        return 3, 5, case.payload(150), True

    release_rounds(case, RESET_CLK, clock_round, 1, cell_limit(1), (1, 7))
    return case


def case_clock_switch():
    case = Case("clock_switch")
    case.program(0, 0, [(20, 0), (3000, 10)])
    case.program(1, 1, [(2000, 8), (20, 0), (1000, 12)])
    for c in (0, 1):
        case.credit_return(c, 20)
    case.enable()
    case.frame(0, 0, case.payload(2500))
    case.settle()

    case.switch(1)
    case.frame(1, 1, case.payload(5))
    case.settle()
    case.frame(1, 1, case.payload(2000))
    case.settle()
    case.read(STATUS, 0x5)

    # clk_rst_n in reduced mode, which restarts on the reduced clock
    case.reset(RESET_CLK, 30)
    case.read(STATUS, 0x1F)
    case.enable()
    case.frame(1, 1, case.payload(700))
    case.settle()
    case.read(STATUS, 0x5)

    case.switch(0)
    case.frame(0, 0, case.payload(8))
    case.settle()
    case.read(STATUS, 0x5)
    case.read(codewords(0))
    case.read(codewords(1))
    return case


def case_registers():
    case = Case("registers")
    case.read(0x0000)
    case.read(STATUS, 0x1F)
    case.read(CONTROL, 0x1)
    case.read(MAX_FRAME_CELLS, 0x1FF)
    for c in range(CHANNELS):
        case.read(credit_init(c), 0xFF)
        case.read(credit(c), 0xFF)
        case.read(cell_limit(c), 0x1FF)
        case.read(position(c), 0x1FFF)
        case.read(codewords(c))

    # in_room at the reset CELL_LIMIT, with no cell held
    for value in (56, 57, 60):
        case.write(MAX_FRAME_CELLS, value)
        case.expect_room(range(CHANNELS))
        case.wait(8)
        case.expect_room([])
    case.settle()
    case.write(MAX_FRAME_CELLS, 32)

    # read and write
    case.write(CONTROL, 1)
    case.read(CONTROL, 0x1)
    case.write(CONTROL, 0)
    case.read(CONTROL, 0x1)
    for value in (0x1FF, 0x0AA, 0x155):
        case.write(MAX_FRAME_CELLS, value)
        case.read(MAX_FRAME_CELLS, 0x1FF)
    for c in range(CHANNELS):
        case.write(credit_init(c), 0x5A ^ (0x11 * c))
        case.write(cell_limit(c), 0x1A5 ^ (0x33 * c))

    # each read twice, so that a read that changed a register shows
    for _ in range(2):
        for c in range(CHANNELS):
            case.read(credit_init(c), 0xFF)
            case.read(credit(c), 0xFF)
            case.read(cell_limit(c), 0x1FF)
        case.read(MAX_FRAME_CELLS, 0x1FF)
    for c in range(CHANNELS):
        case.write(credit_init(c), 4)
        case.write(cell_limit(c), 56)

    # partial write strobes
    case.write(cell_limit(1), 0x1FF, strobe=0b0001)
    case.write(cell_limit(2), 0x100, strobe=0b0010)
    case.write(MAX_FRAME_CELLS, 0xFFFFFF00, strobe=0b1110)
    case.write(CONTROL, 1, strobe=0b1110)
    case.write(credit_init(1), 0x12345666, strobe=0b0001)
    case.write(credit_init(0), 9)
    case.credit_pulse(0b0001)
    case.wait(20)
    case.write(credit_init(0), 0x33, strobe=0b1110)
    for address in (cell_limit(1), cell_limit(2), MAX_FRAME_CELLS, CONTROL, credit_init(0), credit(0),
                    credit_init(1), credit(1)):
        case.read(address)

    # every counter saturates at 255
    for c in range(CHANNELS):
        case.set_credit(c, 254)
    for _ in range(2):
        case.credit_pulse(0b1111)
    case.wait(20)
    for c in range(CHANNELS):
        case.read(credit(c), 0xFF)
    for c in range(CHANNELS):
        case.write(credit_init(c), 4)
        case.write(cell_limit(c), 56)
    case.write(MAX_FRAME_CELLS, 32)

    # unmapped addresses, with write data behind the address, then ahead of it, and responses held
    case.setting(SET_AXI_TIMING, 3 | 10 << 8)
    case.read(0x0060)
    case.read(0x1000)
    case.read(0x1FFC)
    case.write(0x0064, 0xFFFFFFFF)
    case.setting(SET_AXI_TIMING, 10 << 8 | 4 << 16)
    case.read(0x0064)
    case.write(0x1F00, 0x12345678)
    case.read(0x1F00)
    case.setting(SET_AXI_TIMING, 0)

    # every lane of a word in both RAMs
    entries = []
    for c, p, word in ((0, 0, 0), (1, 7, 15), (2, 3, 8), (3, 5, 15)):
        for lane in range(4):
            entries.append((c, p, 4 * word + lane))
    patterns = [0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A, 0x80000001, 0x7FFE0000, 0x0000FFFF, 0x13572468]
    for i, (c, p, r) in enumerate(entries):
        case.write(range_address(c, p, r), patterns[i % len(patterns)] ^ (i << 8))
    for c, p, r in entries:
        case.read(range_address(c, p, r))
    for i, (c, p, r) in enumerate(entries[::4]):
        case.write(range_address(c, p, r + 2), 0xC0DE0000 | i)
    for c, p, r in entries:
        case.read(range_address(c, p, r))

    # read right behind a write
    case.write(range_address(2, 3, 33), 0x0005_0FFF)
    case.read(range_address(2, 3, 33))
    case.write(range_address(2, 3, 33), 0x8003_0010)
    case.read(range_address(2, 3, 33))

    # a write offered while a read is pending waits for it
    case.read_then_write(range_address(2, 3, 33), range_address(2, 3, 33), 0x0004_0123)
    case.read(range_address(2, 3, 33))
    case.read_then_write(cell_limit(3), cell_limit(3), 0x0AB, delay=2)
    case.read(cell_limit(3))
    case.write(cell_limit(3), 56)

    # partial strobes merge into the entry, and its neighbours in the word keep their values
    for (c, p, r), strobe in zip(entries[1::3], (0b0101, 0b1010, 0b0000, 0b1000, 0b0110, 0b0001)):
        case.write(range_address(c, p, r), 0x12345678 ^ r, strobe=strobe)
    for c, p, r in entries:
        case.read(range_address(c, p, r))
    case.read(STATUS, 0x1F)
    return case


# memory self-test

MBIST_SYMBOL_0 = [(32, 0), (3000, 10), (32, 0)]
MBIST_SYMBOL_1 = [(20, 0), (1500, 12), (60, 0), (1500, 8)]
MBIST_SYMBOL_2 = [(40, 0), (2800, 11), (40, 0)]

# one fault of each class in a data bank, the link RAM and a range table, as
# (macro, kind, address, bit, stuck value, other address)
MBIST_FAULTS = [
    (2, FAULT_STUCK, 0x5C, 37, 1, 0),
    (LINK_MACRO, FAULT_STUCK, 0xE1, 0, 0, 0),
    (RANGE_MACROS[1], FAULT_STUCK, 0x03, 127, 1, 0),
    (5, FAULT_TRANSITION, 0x80, 63, 0, 0),
    (LINK_MACRO, FAULT_TRANSITION, 0x00, 17, 0, 0),
    (RANGE_MACROS[0], FAULT_TRANSITION, 0xFF, 64, 0, 0),
    (0, FAULT_DECODER, 0x12, 0, 0, 0x34),
    (LINK_MACRO, FAULT_DECODER, 0xC8, 0, 0, 0x07),
    (RANGE_MACROS[1], FAULT_DECODER, 0x41, 0, 0, 0x40),
    (7, FAULT_COUPLING, 0x2A, 10, 0, 0),
    (LINK_MACRO, FAULT_COUPLING, 0x99, 30, 0, 0),
    (RANGE_MACROS[0], FAULT_COUPLING, 0x7E, 100, 0, 0),
]


# the first failure of the bit sweep is recorded at edge 266, and the reads follow this wait
MBIST_BIT_WAIT = 300

DATA_BANKS = range(8)

# clk_scan cycles of the test-mode stretch
TEST_MODE_CYCLES = 200


def mbist_results(case):
    case.read(MBIST_STATUS)
    case.read(MBIST_FAIL)


def case_mbist_full():
    case = Case("mbist_full")
    case.program(0, 0, MBIST_SYMBOL_0)
    case.program(2, 5, MBIST_SYMBOL_1)
    for c in (0, 2):
        case.credit_return(c, 40)
    mbist_results(case)

    # writes that request nothing: bit 0 clear, or its byte strobe low
    case.write(MBIST_CONTROL, 0xFFFFFFFE)
    case.write(MBIST_CONTROL, 0x1, strobe=0b1110)
    case.wait(16)
    mbist_results(case)
    case.read(MBIST_CONTROL)

    # traffic ahead of the run
    case.frames(0, 0, [1500, 700])
    case.frames(2, 5, [900, 64])
    case.enable()
    case.settle()
    case.read(codewords(0))
    case.read(position(2), 0x1FFF)

    # The control port during a run: registers served, range accesses refused and a second request ignored.
    # A credit pulse on the edge before the counters load is lost.
    case.enable(False)
    case.mbist_pulse(0, MBIST_CREDIT_LOAD_EDGE - 1)
    case.mbist_request()
    case.wait(24)
    case.read(MBIST_STATUS)
    case.read(STATUS, 0x1F)
    case.read(CONTROL, 0x1)
    case.read(cell_limit(2), 0x1FF)
    case.read(0x0000)
    case.mbist_ignored()
    case.refused_write(range_address(0, 0, 1), 0x0001_0123)
    case.refused_read(range_address(2, 5, 0))
    mbist_results(case)
    case.mbist_wait()
    mbist_results(case)
    case.read(STATUS, 0x1F)
    for c in range(CHANNELS):
        case.read(credit(c), 0xFF)
        case.read(position(c), 0x1FFF)
        case.read(codewords(c))

    # the run leaves the checkerboard in both range tables, where the refused write went too
    for c, p, r in ((0, 0, 1), (2, 5, 0), (1, 7, 63), (3, 0, 6), (0, 3, 4), (2, 0, 33)):
        case.read(range_address(c, p, r))

    # the tables written again, and traffic as after a core reset
    case.program(0, 0, MBIST_SYMBOL_0)
    case.program(2, 5, MBIST_SYMBOL_1)
    for r in range(4):
        case.read(range_address(2, 5, r))
    case.frames(0, 0, [1200, 900])
    case.frames(2, 5, [333])
    case.enable()
    case.settle()
    for c in (0, 2):
        case.read(codewords(c))
        case.read(position(c), 0x1FFF)
        case.read(credit(c), 0xFF)
    mbist_results(case)
    return case


def case_mbist_reduced():
    case = Case("mbist_reduced")
    case.program(1, 2, MBIST_SYMBOL_2)
    case.credit_return(1, 30)
    case.switch(1, offer=False)
    case.enable()
    case.frames(1, 2, [800])
    case.settle()

    # a run in reduced mode, after which a credit pulse on the edge that loads the counters is counted
    case.enable(False)
    case.mbist_pulse(1, MBIST_CREDIT_LOAD_EDGE)
    case.mbist_request()
    case.wait(16)
    case.read(MBIST_STATUS)
    case.read(STATUS, 0x1F)
    case.mbist_wait()
    mbist_results(case)
    case.read(STATUS, 0x1F)
    case.read(credit(1), 0xFF)
    case.read(range_address(1, 2, 0))
    case.read(range_address(3, 7, 61))
    case.set_credit(1, 4)

    # clk_sel back to full mode in the middle of a run, without waiting for switch_ready
    case.mbist_request()
    case.wait(1500)
    case.read(STATUS, 0x1F)
    case.switch(0, offer=False, in_run=True)
    case.read(STATUS, 0x1F)
    case.read(MBIST_STATUS)
    case.mbist_wait(measured=False)
    mbist_results(case)
    case.read(STATUS, 0x1F)

    case.program(1, 2, MBIST_SYMBOL_2)
    case.frames(1, 2, [1779, 250])
    case.enable()
    case.settle()
    case.read(codewords(1))
    case.read(position(1), 0x1FFF)
    return case


def case_mbist_faults():
    case = Case("mbist_faults")
    for number, kind, address, bit, value, other in MBIST_FAULTS:
        case.memory_fault(number, kind, address, bit=bit, value=value, other=other)
        case.mbist_request()
        case.mbist_so_far(1800)
        flags, first = case.mbist_wait()
        if flags != 1 << number or first[0] != number:
            raise ValueError(f"mbist_faults: fault {kind} in macro {number} gives flags {flags:x}, first {first}")
        if kind == FAULT_COUPLING and first[4] != CHECKERBOARD:
            raise ValueError("mbist_faults: a coupling fault found in the solid background")
        mbist_results(case)
        case.clear_fault()

    # a clean run clears the last record
    case.mbist_request()
    case.mbist_wait()
    mbist_results(case)
    case.program(3, 4, MBIST_SYMBOL_1)
    case.credit_return(3, 30)
    case.frames(3, 4, [600, 1400])
    case.enable()
    case.settle()
    case.read(codewords(3))
    return case


def case_mbist_interlocks():
    case = Case("mbist_interlocks")
    case.program(3, 1, MBIST_SYMBOL_0)
    case.credit_return(3, 30)

    # refused with cells queued, and in_room unchanged through the pending cycles
    case.frames(3, 1, [1200, 300])
    case.expect_room(range(CHANNELS))
    case.mbist_request(refused=True)
    case.mbist_wait()
    mbist_results(case)
    case.expect_room([])

    # refused with CONTROL.enable at 1, and with a credit owed by the symbol mapper
    case.enable()
    case.settle()
    case.mbist_request(refused=True)
    case.mbist_wait()
    mbist_results(case)
    case.credit_return(3, CREDIT_RETURN_OFF)
    case.frames(3, 1, [200])
    case.settle()
    case.enable(False)
    case.mbist_request(refused=True)
    case.mbist_wait()
    mbist_results(case)
    case.credit_pulse(0b1000)
    case.wait(8)
    case.credit_return(3, 30)

    # refused with a frame arriving, its beats offered across the pending cycles
    frame = case.payload(1000)
    case.frame(3, 1, frame[:8], end=False)
    case.mbist_request(refused=True, background=True)
    case.frame(3, 1, frame[8:], begin=False)
    case.mbist_wait()
    mbist_results(case)
    case.enable()
    case.settle()
    case.read(codewords(3))
    case.read(position(3), 0x1FFF)

    # a refused request clears the record of the run before it
    case.enable(False)
    case.memory_fault(4, FAULT_STUCK, 0x66, bit=9, value=1)
    case.mbist_request()
    case.mbist_wait()
    mbist_results(case)
    case.clear_fault()
    case.enable()
    case.mbist_request(refused=True)
    case.mbist_wait()
    mbist_results(case)
    case.program(3, 1, MBIST_SYMBOL_0)

    # a core reset stops a run and clears its results
    case.enable(False)
    case.mbist_request()
    case.wait(1500)
    case.reset(RESET_CORE, 24)
    mbist_results(case)
    case.program(3, 1, MBIST_SYMBOL_0)
    case.frames(3, 1, [1779, 400])
    case.enable()
    case.settle()
    case.read(codewords(3))
    case.read(position(3), 0x1FFF)
    case.read(credit(3), 0xFF)

    # a control reset does not, and the run keeps its results
    case.enable(False)
    case.mbist_request()
    case.wait(1200)
    case.reset(RESET_CTL, 20)
    case.mbist_wait()
    mbist_results(case)
    case.read(CONTROL, 0x1)
    case.read(credit_init(3), 0xFF)
    case.read(range_address(3, 1, 2))
    case.program(3, 1, MBIST_SYMBOL_0)
    case.enable()
    case.frames(3, 1, [500])
    case.settle()
    case.read(codewords(3))

    # clk_rst_n stops a run as a core reset does
    case.enable(False)
    case.mbist_request()
    case.wait(2500)
    case.reset(RESET_CLK, 30)
    mbist_results(case)
    case.read(STATUS, 0x1F)
    case.program(3, 1, MBIST_SYMBOL_0)
    case.enable()
    case.frames(3, 1, [700])
    case.settle()
    case.read(codewords(3))
    case.read(position(3), 0x1FFF)

    # a core reset right after the write response meets the request in its pending cycles
    case.enable(False)
    case.mbist_request()
    case.reset(RESET_CORE, 24)
    mbist_results(case)
    case.program(3, 1, MBIST_SYMBOL_0)
    case.frames(3, 1, [300])
    case.enable()
    case.settle()
    case.read(codewords(3))
    return case


def case_mbist_bits():
    """A bit stuck at 1 in word 0 fails the first read of element 1, 256 operations into the run."""
    case = Case("mbist_bits")
    rounds = [(bit % 8, bit) for bit in range(64)]
    rounds += [(LINK_MACRO, bit) for bit in range(32)]
    rounds += [(RANGE_MACROS[bit % 2], bit) for bit in range(128)]
    for number, bit in rounds:
        case.memory_fault(number, FAULT_STUCK, 0x00, bit=bit, value=1)
        case.mbist_request()
        _, fail = case.mbist_so_far(MBIST_BIT_WAIT)
        if fail != mbist_fail_word((number, 0x00, bit, 1, SOLID, 0)):
            raise ValueError(f"mbist_bits: bit {bit} of macro {number} gives MBIST_FAIL {fail:08x}")
        case.reset(RESET_CORE, 24)
        case.clear_fault()
    mbist_results(case)
    return case


# Faults in two macros that fail together, with the shared bit that each pair must give. A bit stuck at 1
# at address 0x80 fails the read of element 1 there, operation 513, and a transition fault there the read of
# element 2, operation 1,025. The run so far is read at 300 cycles, before the first failing read, and at
# 700, after it.
SHARED_ADDRESS = 0x80
SHARED_READS = (300, 400)
SHARED_PAIRS = [
    # two data banks, where the lower bank's failing bit lies above the other's
    ([(1, FAULT_STUCK, SHARED_ADDRESS, 50, 1, 0), (6, FAULT_STUCK, SHARED_ADDRESS, 12, 1, 0)], 1),
    ([(0, FAULT_STUCK, SHARED_ADDRESS, 5, 1, 0), (3, FAULT_STUCK, SHARED_ADDRESS, 40, 1, 0)], 1),
    ([(5, FAULT_STUCK, SHARED_ADDRESS, 63, 1, 0), (7, FAULT_STUCK, SHARED_ADDRESS, 0, 1, 0)], 1),
    # a data bank with a macro of another type
    ([(4, FAULT_STUCK, SHARED_ADDRESS, 33, 1, 0), (LINK_MACRO, FAULT_STUCK, SHARED_ADDRESS, 3, 1, 0)], 0),
    ([(7, FAULT_STUCK, SHARED_ADDRESS, 20, 1, 0), (RANGE_MACROS[1], FAULT_STUCK, SHARED_ADDRESS, 2, 1, 0)], 0),
    # both range tables, and range table 1 with the link RAM
    ([(RANGE_MACROS[0], FAULT_STUCK, SHARED_ADDRESS, 100, 1, 0),
      (RANGE_MACROS[1], FAULT_STUCK, SHARED_ADDRESS, 20, 1, 0)], 1),
    ([(RANGE_MACROS[1], FAULT_STUCK, SHARED_ADDRESS, 7, 1, 0), (LINK_MACRO, FAULT_STUCK, SHARED_ADDRESS, 30, 1, 0)],
     0),
    # a second bank failing on the next read, and in a later element
    ([(2, FAULT_STUCK, SHARED_ADDRESS, 9, 1, 0), (5, FAULT_STUCK, SHARED_ADDRESS + 1, 9, 1, 0)], 0),
    ([(2, FAULT_STUCK, SHARED_ADDRESS, 9, 1, 0), (5, FAULT_TRANSITION, SHARED_ADDRESS, 3, 0, 0)], 0),
]


# MBIST_FAIL polled across a record made in element 5, whose reads come one a cycle, so that the record can
# fall on either phase of clk_ctl. Bits stuck at 1 at address 0x20, set 2,280 cycles into the run after element
# 4 has passed it, fail operation 2,528, compared at edge 2,536, and one at 0x1F fails the next read. The poll
# runs from 2,470 cycles for 120 cycles. Its reads come every six clk_ctl cycles, and the seven delays put a
# read on every clk_ctl edge near the record. Delay 4 goes first because on the first run after power-up it
# was seen to land a read between the record and its shared bit, while the shared bit's flops still hold their
# power-up state.
POLL_ADDRESS = 0x20
POLL_ARRIVAL = 2280
POLL_WAIT = 190
POLL_SPAN = 120
POLL_PHASES = (4, 0, 1, 2, 3, 5, 6)

# clk_scan cycles of a test-mode stretch with a self-test run in it
TEST_MODE_RUN_CYCLES = 600


def shared_run(case, faults, shared, reads=()):
    """A run with its faults, the run so far read after each wait in reads, and its outcome checked against the
    stated shared bit."""
    case.memory_faults(faults)
    case.mbist_request()
    for cycles in reads:
        case.mbist_so_far(cycles)
    flags, first = case.mbist_wait()
    if flags != sum(1 << fault[0] for fault in faults) or first[5] != shared:
        numbers = [fault[0] for fault in faults]
        raise ValueError(f"{case.name}: faults in {numbers} give flags {flags:x}, first {first}")
    mbist_results(case)
    case.clear_fault()


def case_mbist_shared():
    case = Case("mbist_shared")
    mbist_results(case)
    for faults, shared in SHARED_PAIRS:
        shared_run(case, faults, shared, SHARED_READS)
    return case


def case_mbist_shared_resets():
    case = Case("mbist_shared_resets")
    banks = SHARED_PAIRS[0][0]
    tables = SHARED_PAIRS[5][0]
    mbist_results(case)

    # The record polled across the edge that makes it, with two banks failing on one read after power-up or a
    # run whose shared bit was 0, and on two reads one cycle apart after one whose bit was 1. Each run is ended
    # by a core reset.
    same = [(number, kind, POLL_ADDRESS, bit, value, other) for number, kind, _, bit, value, other in banks]
    following = [same[0], same[1][:2] + (POLL_ADDRESS - 1,) + same[1][3:]]
    for delay in POLL_PHASES:
        for faults in (same, following):
            case.mbist_request()
            case.wait(POLL_ARRIVAL)
            case.memory_faults(faults, in_run=True)
            case.mbist_poll(POLL_WAIT, POLL_SPAN, delay)
            case.reset(RESET_CORE, 24)
            case.clear_fault()
    mbist_results(case)

    # a core reset clears the shared bit, and a run with one of the two faults records it at 0
    shared_run(case, banks, 1)
    case.reset(RESET_CORE, 24)
    mbist_results(case)
    shared_run(case, banks[1:], 0)

    # a control reset after the run and one in the run after the record leave it
    shared_run(case, tables, 1)
    case.reset(RESET_CTL, 20)
    mbist_results(case)
    case.memory_faults(banks)
    case.mbist_request()
    case.wait(1200)
    case.reset(RESET_CTL, 20)
    case.mbist_wait()
    mbist_results(case)
    case.clear_fault()

    # an accepted request clears it before the new run fails
    case.memory_fault(*banks[1])
    case.mbist_request()
    case.mbist_so_far(SHARED_READS[0])
    case.mbist_wait()
    mbist_results(case)
    case.clear_fault()

    # so does a refused request
    shared_run(case, banks, 1)
    case.enable()
    case.settle()
    case.mbist_request(refused=True)
    case.mbist_wait()
    mbist_results(case)
    case.enable(False)

    # and clk_rst_n
    shared_run(case, tables, 1)
    case.reset(RESET_CLK, 30)
    mbist_results(case)

    # a run requested in test mode, where the shared and refused bits read 0
    case.test_mode(TEST_MODE_RUN_CYCLES, range_address(0, 0, 1), 0x0001_0FFF, request=True)
    mbist_results(case)
    return case


# REVISION and the self-test start

RESET_HOLDS = ((RESET_CORE, 24), (RESET_CTL, 20), (RESET_CLK, 30))


# (channel, CREDIT_INIT, CELL_LIMIT) in the order written, then MAX_FRAME_CELLS
REGISTER_PATTERNS = ((0, 0x80, 0x155), (1, 0x7F, 0x0AA), (2, 0xC3, 0x1AA), (3, 0x3C, 0x055), 0x1AB)
REGISTER_PATTERNS_REVERSED = ((3, 0xC3, 0x1AA), (2, 0x3C, 0x055), (1, 0x80, 0x155), (0, 0x7F, 0x0AA), 0x054)

READ_ONLY_WORDS = ([0x0000, STATUS] + [credit(c) for c in range(CHANNELS)] + [position(c) for c in range(CHANNELS)]
                   + [codewords(c) for c in range(CHANNELS)] + [MBIST_STATUS, MBIST_FAIL, REVISION]
                   + list(range(REVISION + 4, 0x0080, 4)))


def register_reads(case):
    case.read(CONTROL)
    case.read(MAX_FRAME_CELLS)
    for c in range(CHANNELS):
        case.read(credit_init(c))
        case.read(credit(c))
        case.read(cell_limit(c))
        case.read(position(c))
        case.read(codewords(c))


def revision_reads(case):
    case.read(REVISION)
    case.read(MBIST_FAIL)
    case.read(REVISION + 4)


def case_revision():
    case = Case("revision")
    case.read(0x0000)
    revision_reads(case)
    for offset in (1, 2, 3):
        case.read(REVISION + offset)

    # Writes to REVISION are answered OKAY and ignored, and so are writes to the other read-only and unmapped
    # words, with the control registers holding a pattern that sets each of their bits in one of two rounds.
    # Channels are written in turn, so that a write reaching another channel shows. A credit pulse keeps every
    # counter one above its CREDIT_INIT, so that a counter loaded by a write to another word shows too.
    for patterns in (REGISTER_PATTERNS, REGISTER_PATTERNS_REVERSED):
        for c, init, limit in patterns[:-1]:
            case.write(credit_init(c), init)
            case.write(cell_limit(c), limit)
        case.write(MAX_FRAME_CELLS, patterns[-1])
        case.credit_pulse(0b1111)
        case.wait(20)
        for data, strobe in ((0xFFFFFFFF, 0xF), (0x0000000E, 0x1), (0x00000000, 0xF), (0xFFFFFFF0, 0xE)):
            case.write(REVISION, data, strobe)
            case.read(REVISION)
        for address in READ_ONLY_WORDS:
            case.write(address, 0xFFFFFFFF)
        case.write(MBIST_CONTROL, 0xFFFFFFFE)
        register_reads(case)

        # a CREDIT_INIT write loads its own channel's counter alone, and one without byte 0 loads none
        for c in (1, 2):
            case.write(credit_init(c), case.model.credit_init[c])
            for other in range(CHANNELS):
                case.read(credit(other))
        for c in range(CHANNELS):
            case.write(credit_init(c), 0xFFFFFF00, strobe=0b1110)
        register_reads(case)
    revision_reads(case)
    case.read(MBIST_STATUS)
    case.read(STATUS, 0x1F)

    # REVISION's word with one address bit above the register space set is unmapped
    for bit in range(7, 13):
        case.read(REVISION | 1 << bit)
        case.write(CONTROL | 1 << bit, 0x1)
    case.read(CONTROL)
    for c in range(CHANNELS):
        case.write(credit_init(c), 4)
        case.write(cell_limit(c), 56)
    case.write(MAX_FRAME_CELLS, 32)

    # each reset in full mode, then in reduced mode, and after each switch
    for kind, cycles in RESET_HOLDS:
        case.reset(kind, cycles)
        revision_reads(case)
    case.switch(1, offer=False)
    case.read(STATUS, 0x5)
    revision_reads(case)
    for kind, cycles in RESET_HOLDS:
        case.reset(kind, cycles)
        revision_reads(case)

    # a run in reduced mode with a stuck bit, so that REVISION is read while MBIST_FAIL holds a record
    case.memory_fault(3, FAULT_STUCK, 0x10, bit=7, value=1)
    case.mbist_request()
    case.mbist_so_far(400)
    case.read(REVISION)
    case.read(REVISION + 4)
    case.mbist_so_far(100)
    case.mbist_wait()
    case.clear_fault()
    mbist_results(case)
    revision_reads(case)

    case.switch(0, offer=False)
    case.read(STATUS, 0x5)
    revision_reads(case)

    # test mode, and after it
    case.test_mode(TEST_MODE_CYCLES, range_address(0, 0, 1), 0x0001_0FFF, revision=True)
    revision_reads(case)
    case.read(STATUS, 0x1F)
    return case


def case_mbist_start():
    case = Case("mbist_start")
    case.program(1, 3, MBIST_SYMBOL_0)
    case.credit_return(1, 30)
    mbist_results(case)
    case.read(REVISION)

    # a second write right behind the first and a third later in the run are ignored, and the run keeps its
    # length
    case.mbist_request()
    case.mbist_ignored()
    case.wait(100)
    case.mbist_ignored()
    case.mbist_wait()
    mbist_results(case)

    # a read of MBIST_CONTROL after a write with bit 0 set requests nothing
    case.write(cell_limit(0), 57)
    case.read(MBIST_CONTROL)
    case.wait(100)
    case.read(STATUS, 0x1F)
    mbist_results(case)
    case.write(cell_limit(0), 56)

    # A start written just before a control reset is taken, and its run goes on. One whose write the reset
    # cuts is not taken, so the record of that run stays, and nothing starts later.
    case.memory_fault(6, FAULT_STUCK, 0x21, bit=40, value=1)
    case.mbist_request()
    case.reset(RESET_CTL, 20)
    case.mbist_wait()
    case.clear_fault()
    mbist_results(case)
    case.posted_write(MBIST_CONTROL, 0x1, applied=False)
    case.reset(RESET_CTL, 20)
    mbist_results(case)
    case.wait(200)
    case.read(STATUS, 0x1F)
    mbist_results(case)

    # a start written once the control reset has ended is taken and clears that record
    case.reset(RESET_CTL, 20)
    case.mbist_request()
    case.mbist_wait()
    mbist_results(case)

    # in test mode a start is taken even where a control reset cuts its write
    case.test_mode(TEST_MODE_RUN_CYCLES, range_address(0, 0, 1), 0x0001_0FFF, request=True, cut=True)
    mbist_results(case)

    # right after a core reset and right after a clock reset
    for kind, cycles in ((RESET_CORE, 24), (RESET_CLK, 30)):
        case.memory_fault(1, FAULT_STUCK, 0x05, bit=kind, value=1)
        case.mbist_request()
        case.mbist_wait()
        case.clear_fault()
        mbist_results(case)
        case.reset(kind, cycles)
        case.mbist_request()
        case.mbist_wait()
        mbist_results(case)

    # traffic as after a core reset, once the range table is written again
    case.program(1, 3, MBIST_SYMBOL_0)
    case.frames(1, 3, [1779, 600])
    case.enable()
    case.settle()
    case.read(codewords(1))
    case.read(position(1), 0x1FFF)
    case.read(REVISION)
    return case


def case_test_mode():
    case = Case("test_mode")
    case.program(0, 0, MBIST_SYMBOL_0)
    case.program(2, 5, MBIST_SYMBOL_1)
    for c in (0, 2):
        case.credit_return(c, 30)
    case.accesses(range(len(MACRO_WIDTHS)), check=False)

    # full and shortened codewords that end at many offsets inside a bank word
    case.frames(0, 0, [1500, 700, 333, 900])
    case.frames(2, 5, [900, 64, 2100, 77])
    case.enable()
    case.settle()
    case.accesses(DATA_BANKS)
    case.enable(False)
    case.frames(2, 5, [1779, 1600, 3])
    case.frames(0, 0, [5, 2500, 1])
    case.enable()
    case.settle()
    case.accesses(DATA_BANKS)

    # a run enables every macro once an operation
    case.enable(False)
    case.accesses(range(len(MACRO_WIDTHS)), check=False)
    case.mbist_request()
    case.mbist_wait()
    mbist_results(case)
    case.accesses(range(len(MACRO_WIDTHS)))
    case.program(0, 0, MBIST_SYMBOL_0)
    case.program(2, 5, MBIST_SYMBOL_1)
    case.frames(0, 0, [400, 1779])
    case.enable()
    case.settle()
    case.accesses(DATA_BANKS)

    # test mode, after which the tables hold what was written before it
    case.test_mode(TEST_MODE_CYCLES, range_address(0, 0, 1), 0x0001_0FFF)
    case.read(STATUS, 0x1F)
    case.read(range_address(0, 0, 1))
    case.read(range_address(2, 5, 3))
    case.read(CONTROL, 0x1)
    case.frames(0, 0, [1000, 1779])
    case.frames(2, 5, [1000, 50])
    case.enable()
    case.settle()
    case.accesses(DATA_BANKS)
    for c in (0, 2):
        case.read(codewords(c))
        case.read(position(c), 0x1FFF)
    return case


# 62 loaded ranges between two empty ones fill all 16 words of a profile's table, so every walk reads them all
BOUNDS_SYMBOL = [(32, 0)] + [(90, 10)] * 62 + [(32, 0)]
BOUNDS_CHANNELS = (0, 2, 3)
BOUNDS_RANGE_READS = 300
BOUNDS_IDLE_ROUNDS = 12
BOUNDS_STRETCH = 40


def case_bounds():
    case = Case("bounds")
    for c in BOUNDS_CHANNELS:
        case.program(c, 0, BOUNDS_SYMBOL)
        case.credit_return(c, 32)
    case.enable()

    # one full codeword a channel, committed one after another while range reads keep the port busy
    for c in BOUNDS_CHANNELS:
        case.frame(c, 0, case.payload(FULL_BYTES))
    for n in range(BOUNDS_RANGE_READS):
        case.read(range_address(BOUNDS_CHANNELS[n % 3], 0, n % 64))
    case.settle()

    for n in range(BOUNDS_IDLE_ROUNDS):
        if n % 2:
            case.wait(1)
        case.frame(BOUNDS_CHANNELS[n % 3], 0, case.payload(FULL_BYTES))
        case.setting(SET_IDLE_POLL, 2 * (n // 2))
        case.settle()

    # channel 1 has no traffic, so its counter moves with the held credit input alone
    case.setting(SET_CREDIT_STRETCH, (1 << 24) | BOUNDS_STRETCH)
    for _ in range(BOUNDS_STRETCH):
        case.model.credit_pulse(1 << 1)
    for _ in range(8):
        case.read(credit(1), 0)
    case.read(credit(1))
    return case


CASES = [
    case_workload,
    case_shortening,
    case_short_frames,
    case_long_frames,
    case_open_frame,
    case_ncp_pointers,
    case_queue_rate,
    case_credits,
    case_backpressure,
    case_reset_core,
    case_reset_ctl,
    case_reset_clk,
    case_clock_switch,
    case_registers,
    case_mbist_full,
    case_mbist_reduced,
    case_mbist_faults,
    case_mbist_interlocks,
    case_mbist_bits,
    case_test_mode,
    case_mbist_shared,
    case_mbist_shared_resets,
    case_revision,
    case_mbist_start,
    case_bounds,
]


def main():
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    for old in CASE_DIR.glob("*.memh"):
        old.unlink()
    total = 0
    for build in CASES:
        case = build()
        case.write_files()
        total += case.cycles
        print(case.summary())
    print(f"{len(CASES)} cases, about {total} cycles, written to {CASE_DIR.relative_to(ROOT)}/")
    return 0


if __name__ == "__main__":
    sys.exit(main())
