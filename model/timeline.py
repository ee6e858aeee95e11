"""Cycle-stepped estimate of a bench scenario with nominal latencies, used by make_cases.py."""

import os
from dataclasses import dataclass, field

import compositor_model as model

HEADER_CHECK = 2
PICK_CYCLES = 2
LATE_BIND_WINDOW = 40
RANGE_CYCLES = 34
PIPELINE = 30
FIFO_SLACK = 24

# the configuration under test, LANES pixels a cycle inside a band
LANES = 1
BAND_CYCLES = 4 * 2048 // LANES

# first disp_valid after the last beat of the sample at T - 2, at either LANES
POSE_TO_PIXEL = 21

# A band 0 picked this many cycles or more after the cycle E in which an
# accepted MESH_COMMIT is executed takes the commit. Until the first commit
# after reset has taken effect, no band 0 is picked before E + 18, and none
# while no commit has been accepted. E is the cycle in which the register
# file executes the write, the cycle that OP_CALIBRATE measures.
COMMIT_PICK_CYCLES = 18

# cycles by which the estimated cycle of an untimed commit may miss
COMMIT_SLACK = 200


def pose_to_pixel(lead):
    """First disp_valid after the sample at T - 2 for a band picked lead
    cycles before its cutoff, with its rows resident and disp_ready at 1."""
    return max(POSE_TO_PIXEL, 24 - lead)


def latency_exception(result):
    """The condition of the pose to pixel figure that the band's binding
    fails, or None. Rows, disp_ready and TIMEBASE are left to the scenario,
    and the warp and the mesh do not matter."""
    if result.binding.case != "normal":
        return f"binds through case {result.binding.case}"
    return None


def takes_commit(executed, picked):
    return model.s32(picked - executed) >= COMMIT_PICK_CYCLES


def zero_held(picked, executed):
    """A band 0 held back before the first commit after reset has taken
    effect, with executed the cycle of the accepted commit or None."""
    return executed is None or not takes_commit(executed, picked)


class ScenarioError(Exception):
    pass


@dataclass
class Entry:
    available: int
    band: int
    deadline: int
    removed: int = None

    def present(self, t):
        return self.available <= t and (self.removed is None or t < self.removed)


@dataclass
class Row:
    row: int
    not_before: int
    last_not_before: int = 0
    partial: int = 0
    orphans: int = 0
    extras: int = 0


@dataclass
class PoseSend:
    time: int
    stamp: int
    warp: tuple
    beats: int = 3
    probe: bool = False
    gap: bool = False


@dataclass
class ReadyMode:
    hold: int = 0
    probability16: int = 16

    def band_cycles(self, slow=1.0):
        cycles = BAND_CYCLES * 16 // self.probability16
        if self.probability16 < 16:
            cycles = int(cycles * slow)
        return self.hold + cycles


@dataclass
class BandPlan:
    band: int
    deadline: int
    cutoff: int
    pick: int = 0
    bind: int = 0
    start: int = 0
    reads_done: int = 0
    leave: int = 0
    late_pick: bool = False
    result: model.BandResult = None
    late: bool = False
    ready: ReadyMode = field(default_factory=ReadyMode)
    started_by_latest: bool = False
    swap: bool = False


class Stream:
    """Camera or overlay ingest: header, hold check, data beats, residency."""

    def __init__(self, rows, beats_of):
        self.rows = list(rows)
        self.beats_of = beats_of
        self.index = 0
        self.state = "idle"
        self.time = 0

    def step(self, t, writable, admit, complete):
        if self.index >= len(self.rows):
            return
        row = self.rows[self.index]
        if self.state == "idle":
            if t >= row.not_before + row.orphans:
                self.state = "check"
                self.time = t + HEADER_CHECK
        elif self.state == "check":
            if t >= self.time and writable(row.row):
                admit(row.row)
                count = row.partial if row.partial else self.beats_of(row.row) + row.extras
                self.time = max(t + count, row.last_not_before + 1)
                self.state = "beats"
        elif self.state == "beats":
            if t >= self.time:
                if not row.partial:
                    complete(row.row, t)
                self.index += 1
                self.state = "idle"


class Timeline:
    def __init__(self, registers, mesh_at_band):
        self.registers = registers
        self.mesh_at_band = mesh_at_band
        self.entries = []
        self.camera = []
        self.overlay = []
        self.poses = []
        self.ready = {}
        self.margin = 150

        # mesh at the start: a commit has taken effect since reset, and the
        # cycle of a pending commit, exact when the bench timed it
        self.mesh_loaded = True
        self.committed = None
        self.commit_exact = True

    def run(self, start, end, bands_wanted, resident=(), slow=1.0, overlay_resident=None):
        registers = self.registers
        luma_slots = [None] * 8
        chroma_slots = [None] * 4
        overlay_slots = [None] * 4
        for row in resident:
            luma_slots[row % 8] = row
            if row % 2 == 0:
                chroma_slots[(row // 2) % 4] = row // 2
        if overlay_resident is None:
            overlay_resident = [(row // 2) % 1024 for row in resident[::2]]
        for row in overlay_resident:
            overlay_slots[row % 4] = row
        luma_since = {}
        chroma_since = {}
        overlay_since = {}
        table = model.PoseTable()
        poses = sorted(self.poses, key=lambda p: p.time)
        pose_index = 0
        pending = list(self.entries)
        plans = []
        current = None
        previous_warp = model.IDENTITY
        mesh_loaded = self.mesh_loaded
        committed = self.committed

        def floors():
            if current is not None:
                n = current.band
                if current.result is not None:
                    luma = current.result.rows.luma_low
                else:
                    luma = (4 * n - registers["ROW_MARGIN"]) % 2048
                return luma, luma >> 1, (2 * n) % 1024
            waiting = [e for e in pending if e.present(t)]
            if not waiting:
                return None
            first = waiting[0]
            for e in waiting[1:]:
                if model.before(e.deadline, first.deadline):
                    first = e
            luma = (4 * first.band - registers["ROW_MARGIN"]) % 2048
            return luma, luma >> 1, (2 * first.band) % 1024

        def camera_writable(row):
            return model.camera_row_writable(row, luma_slots, chroma_slots, floors())

        def camera_admit(row):
            luma_slots[row % 8] = None
            if row % 2 == 0:
                chroma_slots[(row // 2) % 4] = None

        def camera_complete(row, when):
            luma_slots[row % 8] = row
            luma_since[row] = when
            if row % 2 == 0:
                chroma_slots[(row // 2) % 4] = row // 2
                chroma_since[row // 2] = when

        def overlay_writable(row):
            return model.overlay_row_writable(row, overlay_slots, floors())

        def overlay_admit(row):
            overlay_slots[row % 4] = None

        def overlay_complete(row, when):
            overlay_slots[row % 4] = row
            overlay_since[row] = when

        camera = Stream(self.camera, lambda r: 512 if r % 2 == 0 else 256)
        overlay = Stream(self.overlay, lambda r: 512)
        leaves = []

        t = start
        while t < end and len(plans) < bands_wanted + 1:
            while pose_index < len(poses) and poses[pose_index].time <= t:
                p = poses[pose_index]
                if p.beats == 3:
                    table.add(p.time, p.stamp, p.warp)
                pose_index += 1

            camera.step(t, camera_writable, camera_admit, camera_complete)
            overlay.step(t, overlay_writable, overlay_admit, overlay_complete)

            if current is None:
                released = [e for e in pending if e.present(t)
                            and model.released(t, e.deadline, registers["RELEASE_LEAD"])]
                if not mesh_loaded:
                    released = [e for e in released if e.band != 0 or not zero_held(t, committed)]
                if released:
                    chosen = released[0]
                    for e in released[1:]:
                        if model.before(e.deadline, chosen.deadline):
                            chosen = e
                    pending.remove(chosen)
                    cutoff = (chosen.deadline - registers["CUTOFF_LEAD"]) & model.MASK32
                    current = BandPlan(chosen.band, chosen.deadline, cutoff, pick=t)
                    if chosen.band == 0 and committed is not None:
                        after = model.s32(t - committed)
                        if not self.commit_exact and abs(after - COMMIT_PICK_CYCLES) < COMMIT_SLACK:
                            raise ScenarioError(f"band 0 picked {after} cycles after an untimed commit")
                        if takes_commit(committed, t):
                            current.swap = True
                            mesh_loaded = True
                            committed = None
                    current.ready = self.ready.get(len(plans), ReadyMode())
                    if model.s32(cutoff - (t + PICK_CYCLES)) >= 0:
                        current.bind = cutoff
                    else:
                        current.bind = t + PICK_CYCLES + 1
                        current.late_pick = True
                    plans.append(current)
            if current is not None and current.result is None and t == current.bind:
                if current.late_pick:
                    # a band never binds before its cutoff, so every binding sees a
                    # sample whose last beat comes by T - 2
                    window = range(current.pick - 3, current.pick + LATE_BIND_WINDOW + 3)
                    for p in poses:
                        if p.time in window and model.s32(p.time - current.cutoff) > -2:
                            raise ScenarioError(f"band {current.band}: pose at {p.time} inside the late binding window")
                for p in poses:
                    if p.time in (current.cutoff - 1, current.cutoff) or (
                            p.time == current.cutoff - 2 and not p.probe):
                        raise ScenarioError(f"band {current.band}: pose at {p.time} next to the cutoff")
                samples = table.visible(t)
                mesh = self.mesh_at_band(current)
                result = model.band_outcome(current.band, current.deadline, registers["CUTOFF_LEAD"],
                                            samples, registers, previous_warp, mesh)
                previous_warp = result.binding.warp
                current.result = result
                current.range_ready = t + RANGE_CYCLES
            if current is not None and current.result is not None and not current.start:
                rows = current.result.rows
                n = current.band
                latest = (current.deadline - registers["START_LEAD"]) & model.MASK32
                needed_luma = list(range(rows.luma_low, rows.luma_high + 1))
                needed_chroma = list(range(rows.chroma_low, rows.chroma_high + 1))
                needed_overlay = [(2 * n) % 1024, (2 * n + 1) % 1024]

                def resident_luma(r):
                    return luma_slots[r % 8] == r

                def resident_chroma(r):
                    return chroma_slots[r % 4] == r

                def resident_overlay(r):
                    return overlay_slots[r % 4] == r

                everything = (all(resident_luma(r) for r in needed_luma)
                              and all(resident_chroma(r) for r in needed_chroma)
                              and all(resident_overlay(r) for r in needed_overlay))
                if t >= current.range_ready and everything and model.s32(t - latest) < 0:
                    current.start = t
                    if model.s32(latest - t) < self.margin and current.range_ready < latest - self.margin:
                        raise ScenarioError(f"band {n}: rows complete {latest - t} cycles before S")
                    current.result.bounds = model.full_bounds(rows)
                elif model.s32(t - latest) >= 0 and t >= current.range_ready - RANGE_CYCLES:
                    current.start = t
                    current.started_by_latest = True
                    bounds = model.start_bounds(rows, n, resident_luma, resident_chroma, resident_overlay)
                    current.result.bounds = bounds
                    current.check_rows = (needed_luma, needed_chroma, needed_overlay, latest)
                if current.start:
                    # the bench holds disp_ready low from the previous band's last beat
                    cycles = current.ready.band_cycles(slow) - current.ready.hold
                    previous = leaves[-1] if leaves else start
                    current.leave = max(current.start + PIPELINE, previous + current.ready.hold) + cycles
                    current.reads_done = current.leave - PIPELINE - FIFO_SLACK
                    leaves.append(current.leave)
            if current is not None and current.start and t >= current.reads_done:
                current = None
                continue
            t += 1

        if os.environ.get("TIMELINE_DEBUG"):
            for plan in plans:
                print(f"band {plan.band}: T {plan.cutoff} pick {plan.pick - plan.cutoff:+d} bind {plan.bind - plan.cutoff:+d} "
                      f"start {plan.start - plan.cutoff:+d} reads {plan.reads_done - plan.cutoff:+d} "
                      f"leave {plan.leave - plan.deadline:+d} latest {plan.started_by_latest}")
        for plan in plans:
            if not plan.start:
                continue
            plan.late = model.s32(plan.leave - plan.deadline) >= 0
            if abs(model.s32(plan.leave - plan.deadline)) < self.margin + 50:
                raise ScenarioError(f"band {plan.band}: leaves {model.s32(plan.leave - plan.deadline)} cycles from its deadline")
        self.luma_since = luma_since
        self.chroma_since = chroma_since
        self.overlay_since = overlay_since
        self.plans = plans
        for plan in plans:
            if plan.started_by_latest:
                needed_luma, needed_chroma, needed_overlay, latest = plan.check_rows
                for since, rows_needed in ((luma_since, needed_luma), (chroma_since, needed_chroma),
                                           (overlay_since, needed_overlay)):
                    for r in rows_needed:
                        if r in since and abs(since[r] - latest) < self.margin:
                            raise ScenarioError(f"band {plan.band}: row {r} completes {since[r] - latest} cycles from S")
        return [p for p in plans if p.start][:bands_wanted]
