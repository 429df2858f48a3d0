--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Generate the testbench cases in tests/cases/<run>/ from the reference model."""
+"""Generate the testbench cases in <folder>/<run>/ from the reference model."""
 
 import argparse
 import os
@@ -211,8 +211,8 @@
         if commit:
             self.ring.append((frame, line, WRITE, 0x08, 0x01))
 
-    def write(self):
-        folder = os.path.join(ROOT, "tests", "cases", self.name)
+    def write(self, cases):
+        folder = os.path.join(cases, self.name)
         os.makedirs(folder, exist_ok=True)
         watchdog_us = self.watchdog_us
         lines = sum(f["height"] + 16 for f in self.frames)
@@ -323,9 +323,11 @@
 ]
 
 
-def schedule_words(edges):
-    return [(edge.frame << 32) | (edge.line << 16) | (int(edge.ready) << 15) | edge.offset
-            for edge in edges]
+def schedule_words(edges, windows=()):
+    """Edges for the testbench, bit 31 set on those in an end window."""
+    return [(edge.frame << 32) | (int(index in windows) << 31) | (edge.line << 16)
+            | (int(edge.ready) << 15) | edge.offset
+            for index, edge in enumerate(edges)]
 
 
 def edge_offset(defects, line):
@@ -625,6 +627,89 @@
     return case
 
 
+# Frames of the end-order run as (TILE_EN, first cycle of defect_tready high,
+# cycles high). Cycles count from the close of the frame's only run by its
+# last judged pixel, and None for the cycles keeps defect_tready high. Frame 0
+# fills the queue in a stall and the last frame only follows. A pulse lets as
+# many records leave as it is long, so the run finds room in the cycle after
+# the close and the next (0, 2), in the first only (0, 1), or in neither
+# (1 and 2, which drop the older frame-end record). A pulse that drops follows
+# a frame whose frame-end record is checked elsewhere. With TILE_EN at 1 the
+# frame-end record also waits for its tile row until the next frame's first
+# line cuts it, so it is still waiting for the next window.
+END_ORDER_FRAMES = [
+    (0, None, None),
+    (1, 1, 1),
+    (0, 0, 1),
+    (0, 0, 2),
+    (0, -1, 2),
+    (0, 2, 1),
+    (1, 0, 2),
+    (1, 0, 2),
+    (1, 0, 1),
+    (1, 2, 1),
+    (0, 0, None),
+    (0, None, None),
+]
+
+
+def case_end_order():
+    case = Case("end_order", 1212)
+    height = 16
+    template = texture(case.rng, height)
+    ref = case.reference(template, *bounds(height, 20, 20))
+    last = len(END_ORDER_FRAMES) - 1
+    stream = []
+    for number, (tile_en, _, _) in enumerate(END_ORDER_FRAMES):
+        # Without the warp the template is judged as it is, so the spots are
+        # the only runs
+        s = settings_of(height_rows=2, warp_en=0, tile_en=tile_en, margin=4)
+        if number == 0:
+            case.program(s)
+        elif tile_en != END_ORDER_FRAMES[number - 1][0]:
+            case.program(s, frame=number - 1, line=1)
+        image = template.copy()
+        if number == 0:
+            # A run closed by pixel 511 of the first judged line times the
+            # model against the stream, and lines 4 to 11 fill the queue
+            image = add_spots(case.rng, image, 1, lines=[0], width=(3, 6), last_pixel=True)
+            for y in range(4, 12):
+                image = add_spots(case.rng, image, 3, lines=[y], width=(2, 5))
+        elif number == last:
+            image = add_spots(case.rng, image, 6, lines=list(range(4, 12)), width=(2, 5))
+        else:
+            image = add_spots(case.rng, image, 1, lines=[height - 1], width=(3, 6), last_pixel=True)
+        result = case.frame(image, ref, s, number)
+        if 0 < number < last:
+            assert len(result.defects) == 1 and gtc.closes_at_end(result.defects[0]), result.defects
+        stream.append(gtc.StreamFrame(height, result.defects, result.tiles, result.frame_end))
+    case.plan = [ref] * len(END_ORDER_FRAMES)
+
+    timing = stream[0].defects[0]
+    assert (timing >> 18) & 0xFFF == 0 and gtc.closes_at_end(timing)
+    assert len(stream[0].defects) > gtc.QUEUE_HOLD + 4
+    edges = [gtc.Edge(1, 2, edge_offset(stream[0].defects, 2), False)]
+    windows = set()
+    for number, (_, start, width) in enumerate(END_ORDER_FRAMES):
+        if start is None:
+            continue
+        windows.add(len(edges))
+        edges.append(gtc.end_edge(number, start, True))
+        if width is not None:
+            windows.add(len(edges))
+            edges.append(gtc.end_edge(number, start + width, False))
+
+    expected = gtc.stream_records(stream, edges)
+    ends = [record for record in expected.records if record >> 30 == 0b11]
+    assert expected.end_lost == 3 and len(ends) == len(stream) - 3
+    case.stream = expected
+    case.edges = schedule_words(edges, windows)
+    case.extra.update({32: len(case.edges), 33: len(expected.records), 34: len(expected.tiles),
+                       35: expected.lost, 36: expected.end_lost, 37: expected.frames_made,
+                       40: 1, 41: 0, 42: gtc.LAST_CLOSE + gtc.IDLE_SHOW, 43: timing})
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "backpressure": case_backpressure,
@@ -637,21 +722,24 @@
     "edges": case_edges,
     "numerics": case_numerics,
     "saturation": case_saturation,
+    "end_order": case_end_order,
 }
 
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("runs", nargs="*", help="runs to generate (default: all)")
+    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
+                        help="folder of the cases, one folder a run inside (default: tests/cases)")
     args = parser.parse_args()
     names = args.runs or list(CASES)
     for name in names:
         if name not in CASES:
             parser.error(f"unknown run {name}")
     for name in names:
-        folder = os.path.join(ROOT, "tests", "cases", name)
+        folder = os.path.join(args.out, name)
         shutil.rmtree(folder, ignore_errors=True)
-        CASES[name]().write()
+        CASES[name]().write(args.out)
 
 
 if __name__ == "__main__":
--- a/model/gtc_model.py
+++ b/model/gtc_model.py
@@ -410,6 +410,23 @@
 EDGE_AFTER = 32
 EDGE_EARLIEST = 48
 
+# Cycles at the end of a judged line, from the cycle its pixel 0 is taken.
+# Pixel 511 closes a run in cycle LAST_CLOSE. The run's record is offered to
+# the queue one cycle later, when a frame's last line also makes the frame-end
+# record, and an idle stream shows the record IDLE_SHOW cycles after the close.
+# The judge starts the next line, cutting and starting tile rows, NEXT_LINE
+# cycles after the close.
+LAST_CLOSE = 524
+OFFER = 1
+IDLE_SHOW = 3
+NEXT_LINE = 5
+
+# Edges this close to the end of a frame's last judged line are followed
+# cycle by cycle, in an end window
+WINDOW_BEFORE = 16
+WINDOW_AFTER = 64
+JUDGE_LAG = 16
+
 
 def edge_is_quiet(defects, line, offset):
     """No run of judged line `line` ends close enough to `offset` to meet it."""
@@ -422,6 +439,19 @@
     return True
 
 
+def end_edge(frame, cycle, ready):
+    """An edge `cycle` cycles after pixel 511 of frame `frame`'s last judged line closes a run.
+
+    That line runs in step with image line JUDGE_LAG - 1 of the next frame.
+    """
+    return Edge(frame + 1, JUDGE_LAG - 1, LAST_CLOSE + cycle, ready)
+
+
+def closes_at_end(record):
+    """Pixel 511 closes the run, whether it is the run's last pixel or the first after it."""
+    return run_last_pixel(record) >= LINE_PIXELS - 2
+
+
 def stream_events(frames, edges):
     """Every event of the output side as (judged line, position, kind, frame, data).
 
@@ -431,6 +461,11 @@
     A record reaches the queue up to 24 cycles after its last pixel, and the
     previous line's last records and frame-end record up to 12 cycles into the
     next line, hence the margins around an edge.
+
+    Edges close to the end of a frame's last judged line form an end window
+    instead. Its event holds the run that pixel 511 closes, the frame-end
+    record, the cut of the frame's last tile row and the start of the next
+    frame's first one, with the edges in cycles from the close.
     """
     events = []
     base = []
@@ -439,22 +474,12 @@
         base.append(total)
         total += frame.height
 
-    for f, frame in enumerate(frames):
-        rows = frame.height // TILE
-        for record in frame.defects:
-            y = (record >> 18) & 0xFFF
-            events.append((base[f] + y, run_last_pixel(record), "defect", f, record))
-        if frame.tiles:
-            if len(frame.tiles) != rows * TILE_COLUMNS:
-                raise ValueError(f"frame {f} has {len(frame.tiles)} tile records")
-            for r in range(rows):
-                row = frame.tiles[TILE_COLUMNS * r:TILE_COLUMNS * (r + 1)]
-                events.append((base[f] + TILE * r, -1, "row", f, (r, row)))
-                # The last row is cut when the next frame's first line is judged
-                if r + 1 < rows or f + 1 < len(frames):
-                    events.append((base[f] + TILE * r + TILE, -2, "cut", f, r))
-        events.append((base[f] + frame.height - 1, LINE_PIXELS + 64, "end", f, frame.frame_end))
+    def owner_of(line):
+        return max((f for f in range(len(frames)) if base[f] <= line), default=None)
 
+    # Edges, each either in an end window or on its own
+    windows = {}
+    single = []
     level = True
     for edge in edges:
         if edge.ready == level:
@@ -464,15 +489,68 @@
             raise Unpredictable(f"edge {edge} is not on an image line of its frame")
         # Below line 16 the edge meets a judged line of the previous frame,
         # or none at all before the first frame's line 16
-        line = base[edge.frame] + edge.line - 16
-        owner = max((f for f in range(len(frames)) if base[f] <= line), default=None)
+        line = base[edge.frame] + edge.line - JUDGE_LAG
+        owner = owner_of(line)
+        if (owner is not None and line == base[owner] + frames[owner].height - 1
+                and edge.offset >= LAST_CLOSE - WINDOW_BEFORE):
+            if edge.offset > LAST_CLOSE + WINDOW_AFTER:
+                raise Unpredictable(f"edge {edge} is past the end window of frame {owner}")
+            windows.setdefault(owner, []).append((edge.offset - LAST_CLOSE, edge.ready))
+            continue
         if owner is not None and not edge_is_quiet(frames[owner].defects, line - base[owner], edge.offset):
             raise Unpredictable(f"a defect record is made close to edge {edge}")
-        events.append((line, edge.offset, "ready" if edge.ready else "stall", edge.frame, None))
+        single.append((line, edge.offset, "ready" if edge.ready else "stall", edge.frame, None))
     if not level:
         raise Unpredictable("defect_tready is left low")
 
-    order = {"cut": 0, "row": 1, "ready": 2, "stall": 2, "defect": 3, "end": 4}
+    for f, frame in enumerate(frames):
+        rows = frame.height // TILE
+        last_line = base[f] + frame.height - 1
+        window = windows.get(f)
+        closing = None
+        for index, record in enumerate(frame.defects):
+            y = (record >> 18) & 0xFFF
+            if window is not None and y == frame.height - 1:
+                if closes_at_end(record):
+                    closing = index
+                    continue
+                if run_last_pixel(record) >= LINE_PIXELS - 2 - EDGE_BEFORE - WINDOW_BEFORE:
+                    raise Unpredictable(f"a defect record of frame {f} is made close to its end window")
+            events.append((base[f] + y, run_last_pixel(record), "defect", f, record))
+        if frame.tiles:
+            if len(frame.tiles) != rows * TILE_COLUMNS:
+                raise ValueError(f"frame {f} has {len(frame.tiles)} tile records")
+            for r in range(rows):
+                row = frame.tiles[TILE_COLUMNS * r:TILE_COLUMNS * (r + 1)]
+                # The first row of a frame that follows an end window starts in it
+                if not (r == 0 and f - 1 in windows):
+                    events.append((base[f] + TILE * r, -1, "row", f, (r, row)))
+                # The last row is cut when the next frame's first line is judged
+                if r + 1 < rows or (f + 1 < len(frames) and window is None):
+                    events.append((base[f] + TILE * r + TILE, -2, "cut", f, r))
+        if window is None:
+            events.append((last_line, LINE_PIXELS + 64, "end", f, frame.frame_end))
+            continue
+
+        # The next line's first records must come after the window
+        after = owner_of(last_line + 1)
+        if after is not None:
+            latest = max(cycle for cycle, _ in window) - NEXT_LINE + EDGE_BEFORE
+            for record in frames[after].defects:
+                if (base[after] + ((record >> 18) & 0xFFF) == last_line + 1
+                        and run_last_pixel(record) < latest):
+                    raise Unpredictable(f"a defect record of frame {after} is made close to "
+                                        f"the end window of frame {f}")
+        following = frames[f + 1] if f + 1 < len(frames) else None
+        events.append((last_line, LINE_PIXELS + 64, "window", f, dict(
+            record=None if closing is None else frame.defects[closing],
+            frame_end=frame.frame_end, edges=window,
+            cut=rows - 1 if frame.tiles and following is not None else None,
+            next_row=following.tiles[:TILE_COLUMNS] if following is not None and following.tiles else None,
+            line=last_line)))
+
+    events.extend(single)
+    order = {"cut": 0, "row": 1, "ready": 2, "stall": 2, "defect": 3, "end": 4, "window": 4}
     events.sort(key=lambda event: (event[0], event[1], order[event[2]]))
     return events
 
@@ -486,6 +564,14 @@
     is made near an edge. Where tile and defect records would race for the
     last free entries, the outcome depends on timing and Unpredictable is
     raised.
+
+    An end window is followed cycle by cycle from a full stall. The queue
+    takes at most one record a cycle: a waiting frame-end record first, then
+    the defect record, then a tile record, and the output register passes one
+    on in every cycle that defect_tready is high. A defect record that finds
+    the queue full is lost. The frame-end record made with the last run of its
+    frame waits until that record has entered or been lost, and a loss then
+    is its own.
     """
     ready = True
     held = []
@@ -493,6 +579,7 @@
     waiting_row = None
     fast_tiles_line = None
     last_rise_line = None
+    stall_line = None
     frame_lost = [False] * len(frames)
     records = []
     tiles = []
@@ -502,9 +589,143 @@
         value = end["record"] | (FRAME_END_BIT if end["lost"] else 0)
         records.append(value)
 
+    def segment():
+        return sum(1 for record in records if record >> 30 == 0b11)
+
     def leave_tiles(row):
-        segment = sum(1 for record in records if record >> 30 == 0b11)
-        tiles.extend((segment, record) for record in row["records"])
+        tiles.extend((segment(), record) for record in row["records"])
+
+    def leave(entry):
+        what, value = entry
+        if what == "end":
+            leave_end(value)
+        elif what == "tile":
+            tiles.append((segment(), value))
+        else:
+            records.append(value)
+
+    def rise(line):
+        nonlocal held, pending, waiting_row, ready, fast_tiles_line, last_rise_line
+        for entry in held:
+            leave(entry)
+        held = []
+        if waiting_row is not None and line > waiting_row["line"] + TILE - 3:
+            raise Unpredictable(f"tile row {waiting_row['row']} of frame {waiting_row['frame']} "
+                                f"may be cut before it leaves")
+        if pending is not None and pending["tiles"]:
+            leave_tiles(waiting_row)
+            leave_end(pending)
+        else:
+            if pending is not None:
+                leave_end(pending)
+            if waiting_row is not None:
+                leave_tiles(waiting_row)
+        if waiting_row is not None:
+            fast_tiles_line = line
+        pending = None
+        waiting_row = None
+        ready = True
+        last_rise_line = line
+
+    def cut(f, r):
+        nonlocal waiting_row, lost_tiles
+        if waiting_row is not None and waiting_row["frame"] == f and waiting_row["row"] == r:
+            lost_tiles += len(waiting_row["records"])
+            frame_lost[f] = True
+            waiting_row = None
+            if pending is not None and pending["frame"] == f:
+                pending["lost"] = True
+                pending["tiles"] = False
+
+    def end_window(f, data):
+        nonlocal held, pending, waiting_row, lost_defects, dropped
+        line = data["line"]
+        if ready:
+            raise Unpredictable(f"defect_tready is high as the end window of frame {f} opens")
+        if stall_line is None or line < stall_line + 2:
+            raise Unpredictable(f"the end window of frame {f} opens before its stall has settled")
+        levels = dict(data["edges"])
+        cycles = sorted(levels)
+        record = data["record"]
+        offered = record is not None
+        structure = data["cut"] is not None or data["next_row"] is not None
+        stop = max(cycles[-1], OFFER + 1, NEXT_LINE if structure else 0)
+        if levels[cycles[-1]] and structure and cycles[-1] <= NEXT_LINE:
+            raise Unpredictable(f"the end window of frame {f} drains before its tile rows change")
+
+        # A row that has waited since before the window has its next record
+        # fetched. After one enters, the next fetch takes a few cycles.
+        tile_ready = waiting_row is not None
+        level = False
+        cycle = min(cycles[0], OFFER)
+        while cycle <= stop or (not level and pending is not None and not pending["tiles"]
+                                and len(held) < QUEUE_HOLD):
+            level = levels.get(cycle, level)
+            room = len(held) < QUEUE_HOLD
+            end_go = (pending is not None and not pending["tiles"] and not pending.get("wait")
+                      and room)
+            waits = offered and cycle >= OFFER
+            record_go = waits and room and not end_go
+            record_lost = waits and not room
+            tile_go = (waiting_row is not None and room and not end_go and not waits
+                       and (pending is None or pending["tiles"]))
+            if tile_go and (not tile_ready or cycle == NEXT_LINE):
+                raise Unpredictable(f"a tile record may enter in the end window of frame {f}, "
+                                    f"cycle {cycle}")
+            if level and len(held) < 2:
+                raise Unpredictable(f"the queue runs empty in the end window of frame {f}")
+            leaving = held.pop(0) if level else None
+
+            if end_go:
+                held.append(("end", pending))
+                pending = None
+            if record_go:
+                held.append(("record", record))
+                offered = False
+            if record_lost:
+                lost_defects += 1
+                frame_lost[f] = True
+                offered = False
+            if tile_go:
+                held.append(("tile", waiting_row["records"].pop(0)))
+                tile_ready = False
+                if not waiting_row["records"]:
+                    if pending is not None and pending["frame"] == waiting_row["frame"]:
+                        pending["tiles"] = False
+                    waiting_row = None
+
+            if cycle == OFFER:
+                # An older frame-end record still waiting is dropped
+                drop = pending is not None
+                if drop:
+                    dropped += 1
+                pending = dict(frame=f, record=data["frame_end"],
+                               lost=frame_lost[f] or record_lost or drop,
+                               tiles=waiting_row is not None and waiting_row["frame"] == f,
+                               wait=waits and not record_go and not record_lost)
+            elif pending is not None and pending.get("wait"):
+                if record_lost:
+                    pending["lost"] = True
+                pending["wait"] = False
+
+            if cycle == NEXT_LINE:
+                if data["cut"] is not None:
+                    cut(f, data["cut"])
+                if data["next_row"] is not None:
+                    if len(held) < QUEUE_HOLD:
+                        raise Unpredictable(f"tile row 0 of frame {f + 1} starts with the queue not yet full")
+                    waiting_row = dict(frame=f + 1, row=0, line=line + 1, records=list(data["next_row"]))
+                    tile_ready = False
+
+            if leaving is not None:
+                leave(leaving)
+            cycle += 1
+
+        if level:
+            rise(line + 1)
+        elif (waiting_row is not None and len(held) < QUEUE_HOLD
+              and (pending is None or pending["tiles"])):
+            raise Unpredictable(f"tile records fill the queue after the end window of frame {f}")
 
     for line, position, kind, f, data in stream_events(frames, edges):
         if kind == "defect":
@@ -528,13 +749,7 @@
                 waiting_row = entry
 
         elif kind == "cut":
-            if waiting_row is not None and waiting_row["frame"] == f and waiting_row["row"] == data:
-                lost_tiles += len(waiting_row["records"])
-                frame_lost[f] = True
-                waiting_row = None
-                if pending is not None and pending["frame"] == f:
-                    pending["lost"] = True
-                    pending["tiles"] = False
+            cut(f, data)
 
         elif kind == "end":
             end = dict(frame=f, record=data, lost=frame_lost[f],
@@ -550,30 +765,11 @@
             else:
                 pending = end
 
+        elif kind == "window":
+            end_window(f, data)
+
         elif kind == "ready":
-            for what, value in held:
-                if what == "end":
-                    leave_end(value)
-                else:
-                    records.append(value)
-            held = []
-            if waiting_row is not None and line > waiting_row["line"] + TILE - 3:
-                raise Unpredictable(f"tile row {waiting_row['row']} of frame {waiting_row['frame']} "
-                                    f"may be cut before it leaves")
-            if pending is not None and pending["tiles"]:
-                leave_tiles(waiting_row)
-                leave_end(pending)
-            else:
-                if pending is not None:
-                    leave_end(pending)
-                if waiting_row is not None:
-                    leave_tiles(waiting_row)
-            if waiting_row is not None:
-                fast_tiles_line = line
-            pending = None
-            waiting_row = None
-            ready = True
-            last_rise_line = line
+            rise(line)
 
         elif kind == "stall":
             if last_rise_line is not None and line < last_rise_line + 2:
@@ -581,6 +777,7 @@
             if fast_tiles_line is not None and line < fast_tiles_line + 2:
                 raise Unpredictable(f"stall on judged line {line} meets tile records still entering")
             ready = False
+            stall_line = line
 
     lost = lost_defects + lost_tiles + dropped
     return StreamResult(records=records, tiles=tiles, lost=min(lost, LOST_LIMIT),
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -555,6 +555,109 @@
         raise AssertionError(f"schedule {edges} was accepted")
 
 
+# End windows: a pulse of defect_tready as a frame's last run closes
+
+def closing_frame(number, tiles=False):
+    """One run, closed by pixel 511 of the frame's last judged line."""
+    defects = [gtc.defect_record(H - 1, 508, 4)]
+    tile_records = [gtc.tile_record(r, c, 0, 0, 0) for r in range(ROWS) for c in range(64)] if tiles else []
+    return gtc.StreamFrame(H, defects, tile_records, gtc.frame_end_record(number, 1, 0))
+
+
+def window_run(start, width, tiles=False, filler=20):
+    """A stall from frame 0 on, then a pulse in frame 1's end window and a rise in frame 2."""
+    frames = [stream_frame(0, [4], per_line=filler), closing_frame(1, tiles), stream_frame(2, [])]
+    edges = [gtc.Edge(0, 18, 60, False), gtc.end_edge(1, start, True)]
+    if width is not None:
+        edges += [gtc.end_edge(1, start + width, False), gtc.Edge(2, 20, 60, True)]
+    return frames, gtc.stream_records(frames, edges)
+
+
+def test_window_record_enters_before_its_end():
+    # Room in the cycle after the close and the next: the older frame-end
+    # record enters first, then the run, then its own frame-end record
+    for width in (2, None):
+        frames, result = window_run(0, width)
+        assert result.records == (frames[0].defects[:17] + [frames[0].frame_end | gtc.FRAME_END_BIT]
+                                  + frames[1].defects + [frames[1].frame_end, frames[2].frame_end])
+        assert result.lost == 3 and result.end_lost == 0
+
+
+def test_window_record_lost_sets_its_own_bit():
+    # Room in the cycle after the close only: the older frame-end record takes
+    # it and the run is lost, in its own frame and not the next
+    frames, result = window_run(0, 1)
+    assert result.records == (frames[0].defects[:17] + [frames[0].frame_end | gtc.FRAME_END_BIT,
+                                                        frames[1].frame_end | gtc.FRAME_END_BIT,
+                                                        frames[2].frame_end])
+    assert result.lost == 4 and result.lost_defects == 4 and result.end_lost == 0
+
+
+def test_window_without_room_drops_the_older_end():
+    for start in (1, 2):
+        frames, result = window_run(start, 1)
+        assert result.records == (frames[0].defects[:17] + [frames[1].frame_end | gtc.FRAME_END_BIT,
+                                                            frames[2].frame_end])
+        assert result.lost == 5 and result.end_lost == 1
+
+
+def test_window_older_end_gone_before_the_close():
+    # Room one or two cycles early: the older frame-end record has entered
+    # before the run is offered, which then enters as without the window
+    for start in (-2, -1):
+        frames, result = window_run(start, 2)
+        assert result.records == (frames[0].defects[:17] + [frames[0].frame_end | gtc.FRAME_END_BIT]
+                                  + frames[1].defects + [frames[1].frame_end, frames[2].frame_end])
+
+
+def test_window_without_an_older_end():
+    # Sixteen runs leave room for frame 0's frame-end record, so nothing waits
+    frames, result = window_run(0, 2, filler=16)
+    assert result.records == (frames[0].defects + [frames[0].frame_end] + frames[1].defects
+                              + [frames[1].frame_end, frames[2].frame_end])
+    assert result.lost == 0
+
+
+def test_window_tiles_hold_the_end():
+    # The frame-end record waits for the last tile row, which the next
+    # frame's first line cuts, so the run enters before it in any case
+    frames, result = window_run(0, 2, tiles=True)
+    assert result.records == (frames[0].defects[:17] + [frames[0].frame_end | gtc.FRAME_END_BIT]
+                              + frames[1].defects + [frames[1].frame_end | gtc.FRAME_END_BIT,
+                                                     frames[2].frame_end])
+    assert result.tiles == [] and result.lost_tiles == 3 * 64
+    # Room before the close goes to the older frame-end record, then to a
+    # tile record, and the run finds the queue full
+    frames, result = window_run(-2, 2, tiles=True)
+    assert result.tiles == [(1, frames[1].tiles[128])]
+    assert result.records == (frames[0].defects[:17] + [frames[0].frame_end | gtc.FRAME_END_BIT,
+                                                        frames[1].frame_end | gtc.FRAME_END_BIT,
+                                                        frames[2].frame_end])
+    assert result.lost_defects == 4 and result.lost_tiles == 3 * 64 - 1
+
+
+def test_window_refuses_timing_dependent_schedules():
+    frames = [stream_frame(0, [4]), closing_frame(1, tiles=True), stream_frame(2, [])]
+    near = stream_frame(1, [H - 1], per_line=1)
+    near.defects.insert(0, gtc.defect_record(H - 1, 470, 2))
+    refused = [
+        # A second tile record may or may not be fetched in time
+        (frames, [gtc.Edge(0, 18, 60, False), gtc.end_edge(1, 1, True), gtc.end_edge(1, 3, False),
+                  gtc.Edge(2, 20, 60, True)]),
+        # The queue drains before the last tile row is cut
+        (frames, [gtc.Edge(0, 18, 60, False), gtc.end_edge(1, 2, True)]),
+        # Another run closes near the window
+        ([frames[0], near, frames[2]], [gtc.Edge(0, 18, 60, False), gtc.end_edge(1, 0, True)]),
+        # The window opens with defect_tready high
+        (frames, [gtc.end_edge(1, 0, False), gtc.end_edge(1, 2, True)]),
+    ]
+    for stream, edges in refused:
+        try:
+            gtc.stream_records(stream, edges)
+        except gtc.Unpredictable:
+            continue
+        raise AssertionError(f"schedule {edges} was accepted")
+
 def main():
     tests = [(name, item) for name, item in globals().items()
              if name.startswith("test_") and callable(item)]
--- a/tb/nootka_gtc_tb.f
+++ b/tb/nootka_gtc_tb.f
@@ -4,20 +4,20 @@
 -v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
 -v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
 -v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-rtl/line_control.v
-rtl/stream_in.v
-rtl/correlator.v
-rtl/accumulator.v
-rtl/prefix_adder.v
-rtl/normalizer.v
-rtl/smoother.v
-rtl/warp.v
-rtl/judge.v
-rtl/ring.v
-rtl/sram_sp_512x64.v
-rtl/sram_tp_512x32.v
-rtl/clock_gate.v
-rtl/sync_cell.v
-rtl/reset_sync.v
-rtl/nootka_gtc.v
-tb/nootka_gtc_tb.sv
+build/eco/src/rtl/line_control.v
+build/eco/src/rtl/stream_in.v
+build/eco/src/rtl/correlator.v
+build/eco/src/rtl/accumulator.v
+build/eco/src/rtl/prefix_adder.v
+build/eco/src/rtl/normalizer.v
+build/eco/src/rtl/smoother.v
+build/eco/src/rtl/warp.v
+build/eco/src/rtl/judge.v
+build/eco/src/rtl/ring.v
+build/eco/src/rtl/sram_sp_512x64.v
+build/eco/src/rtl/sram_tp_512x32.v
+build/eco/src/rtl/clock_gate.v
+build/eco/src/rtl/sync_cell.v
+build/eco/src/rtl/reset_sync.v
+build/eco/src/rtl/nootka_gtc.v
+build/eco/src/tb/nootka_gtc_tb.sv
--- a/tb/nootka_gtc_tb.sv
+++ b/tb/nootka_gtc_tb.sv
@@ -159,7 +159,7 @@
 
   task automatic load_cases();
     string dir;
-    dir = {"tests/cases/", test, "/"};
+    dir = {"build/eco/cases/", test, "/"};
     par[0] = '0;
     $readmemh({dir, "params.hex"}, par);
     if (par[0] !== MAGIC) begin
@@ -180,7 +180,7 @@
     if (tol_mem[par[8]] !== SENTINEL72) fail("ref_tolerance.hex incomplete");
     if (sta_mem[par[9]] !== SENTINEL72) fail("ref_stats.hex incomplete");
     if (ring_mem[par[3]] !== SENTINEL64) fail("ring.hex incomplete");
-    if (test == "backpressure" || test == "saturation") begin
+    if (test == "backpressure" || test == "saturation" || test == "end_order") begin
       $readmemh({dir, "schedule.hex"}, edge_mem);
       $readmemh({dir, "leave.hex"}, leave_mem);
       $readmemh({dir, "leave_tiles.hex"}, leave_tile_mem);
@@ -400,6 +400,111 @@
   end
 
   // ---------------------------------------------------------------------
+  // Record order
+
+  // Records leave in segments, each closed by a frame-end record. A segment
+  // holds records of the frame after the last one closed, or of several
+  // frames where frame-end records were dropped. A record that leaves before
+  // the oldest of them could have made it, or a segment of one frame whose
+  // records are out of order or outnumber its runs, means that a record
+  // followed the frame-end record of its own frame.
+  int order_base = 0;
+  int order_frame = 0;
+  int order_defects = 0;
+  bit order_broken = 1'b0;
+  logic [20:0] order_last_defect = '0;
+  logic [14:0] order_last_tile = '0;
+  bit order_any_defect = 1'b0;
+  bit order_any_tile = 1'b0;
+
+  task automatic order_restart();
+    order_base = seq_count;
+    order_frame = 0;
+    order_defects = 0;
+    order_broken = 1'b0;
+    order_any_defect = 1'b0;
+    order_any_tile = 1'b0;
+  endtask
+
+  // Judged line y of frame seq can have reached pixel x. It runs in step
+  // with image line y + 16, or with the frame's last 16 lines at least a line
+  // period apart after its last image line.
+  function automatic bit judged_by(input int seq, input int y, input int x);
+    int h;
+    int image_line;
+    int unsigned start;
+    if (seq >= seq_count) return 1'b0;
+    if (cur_seq - seq >= MAX_SEQ - 2) return 1'b1;
+    h = fc(seq_case[seq % MAX_SEQ], 1);
+    if (y >= h) return 1'b0;
+    image_line = y + 16 < h ? y + 16 : h - 1;
+    if (seq == cur_seq && cur_line < image_line) return 1'b0;
+    start = line_start[seq % MAX_SEQ][image_line];
+    if (y + 16 >= h) start += LINE_PERIOD * (y + 17 - h);
+    return cycle > start + 32'(x);
+  endfunction
+
+  function automatic bit made_in_segment(input int y, input int x);
+    for (int seq = order_base + order_frame; seq <= cur_seq; seq++)
+      if (judged_by(seq, y, x)) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // The frame since reset that a frame-end record closes: the latest one
+  // sent with its number and not closed yet
+  function automatic int closed_frame(input logic [7:0] number);
+    int target;
+    target = -1;
+    for (int n = order_frame; order_base + n <= last_sent; n++)
+      if (8'(n) == number) target = n;
+    return target;
+  endfunction
+
+  task automatic check_order(input logic [31:0] rec);
+    case (rec[31:30])
+      2'b01: begin
+        if (!made_in_segment(int'(rec[29:18]), int'(rec[17:9]) + int'(rec[8:0])))
+          fail($sformatf("defect record %08h left before frame %0d or a later one judged its line, so after the frame-end record of its frame",
+                         rec, order_frame));
+        if (order_any_defect && rec[29:9] <= order_last_defect) order_broken = 1'b1;
+        order_last_defect = rec[29:9];
+        order_any_defect = 1'b1;
+        order_defects++;
+      end
+      2'b10: begin
+        if (!made_in_segment(8 * int'(rec[29:21]), 0))
+          fail($sformatf("tile record %08h left before frame %0d or a later one judged its row, so after the frame-end record of its frame",
+                         rec, order_frame));
+        if (order_any_tile && rec[29:15] <= order_last_tile) order_broken = 1'b1;
+        order_last_tile = rec[29:15];
+        order_any_tile = 1'b1;
+      end
+      2'b11: begin
+        int closed;
+        int runs;
+        closed = closed_frame(rec[23:16]);
+        runs = int'(rec[15:0]);
+        if (closed < 0) closed = order_frame;
+        if (closed == order_frame && order_broken)
+          fail($sformatf("frame %0d: records out of order before frame-end record %08h, so one came after the frame-end record of its frame",
+                         closed, rec));
+        if (closed == order_frame && runs != 65535 && order_defects > runs)
+          fail($sformatf("frame %0d: %0d defect records for %0d runs before frame-end record %08h, so one came after the frame-end record of its frame",
+                         closed, order_defects, runs, rec));
+        if (runs > order_defects && !rec[29])
+          fail($sformatf("frame %0d: frame-end record %08h counts %0d runs, %0d defect records arrived, with bit 29 clear",
+                         closed, rec, runs, order_defects));
+        order_frame = closed + 1;
+        order_defects = 0;
+        order_broken = 1'b0;
+        order_any_defect = 1'b0;
+        order_any_tile = 1'b0;
+      end
+      default: ;
+    endcase
+  endtask
+
+  // ---------------------------------------------------------------------
   // Output checker
 
   bit deadline_check = 1'b1;
@@ -566,6 +671,7 @@
   always @(negedge clk) begin
     #0.05;
     if (records_on && defect_tvalid === 1'b1 && defect_tready && !core_held()) begin
+      check_order(defect_tdata);
       if (exact_order) take_exact(defect_tdata, defect_tlast);
       else take_record(defect_tdata, defect_tlast);
     end
@@ -783,6 +889,7 @@
 
   // Frame numbers, FRAMES and LOST restart after a core reset
   task automatic core_counts_cleared();
+    order_restart();
     frame_number = 0;
     frames_since_reset = 0;
     lost_total = 0;
@@ -834,15 +941,18 @@
   endtask
 
   // backpressure: defect_tready low over the case's schedule, each edge a
-  // given number of cycles after an image line starts
+  // given number of cycles after an image line starts. Edges in an end
+  // window pulse defect_tready with the output register full.
   task automatic drive_schedule();
     for (int i = 0; i < int'(par[32]); i++) begin
       int frame;
       int line;
       bit level;
+      bit window;
       int unsigned target;
       frame = int'(edge_mem[i][63:32]);
-      line = int'(edge_mem[i][31:16]);
+      window = edge_mem[i][31];
+      line = int'(edge_mem[i][27:16]);
       level = edge_mem[i][15];
       while (cur_seq < frame || (cur_seq == frame && cur_line < line)) @(negedge clk);
       if (cur_seq != frame || cur_line != line) begin
@@ -853,7 +963,7 @@
       while (cycle < target) @(negedge clk);
 
       // The model takes every stall to start with the output register empty
-      if (!level && defect_tvalid !== 1'b0) fail($sformatf("defect_tready falls at edge %0d with a record waiting", i));
+      if (!level && !window && defect_tvalid !== 1'b0) fail($sformatf("defect_tready falls at edge %0d with a record waiting", i));
       defect_tready = level;
     end
   endtask
@@ -876,6 +986,51 @@
     if (lost_total == 0) fail("backpressure lost no record, so the full queue was never reached");
   endtask
 
+  // end_order: a frame's frame-end record waits in a stall while defect_tready
+  // pulses around the close of the next frame's last run, one window a frame.
+  // A run closed by pixel 511 of the first judged line, on an idle stream,
+  // times the windows: it must leave as many cycles after the image line that
+  // runs in step as the model says.
+  task automatic check_window_timing();
+    int frame;
+    int line;
+    int unsigned target;
+    frame = int'(par[40]);
+    line = int'(par[41]);
+    while (cur_seq < frame || (cur_seq == frame && cur_line < line)) @(negedge clk);
+    target = line_start[frame % MAX_SEQ][line] + par[42];
+    forever begin
+      @(negedge clk);
+      #0.06;
+      if (defect_tvalid === 1'b1 && defect_tready && defect_tdata === par[43]) break;
+      if (cycle > target + LINE_PERIOD) begin
+        fail($sformatf("record %08h did not leave within a line of cycle %0d", par[43], target));
+        return;
+      end
+    end
+    if (cycle != target)
+      fail($sformatf("record %08h left %0d cycles after image line %0d of frame %0d started, the model puts it at %0d",
+                     par[43], cycle - line_start[frame % MAX_SEQ][line], line, frame, par[42]));
+  endtask
+
+  task automatic run_end_order();
+    deadline_check = 1'b0;
+    exact_order = 1'b1;
+    fork
+      drive_schedule();
+      check_window_timing();
+      run_frames();
+    join
+    lost_total = int'(par[35]);
+    end_lost_total = int'(par[36]);
+    frames_made = int'(par[37]);
+    check_status(1'b1, 1'b0);
+    if (leave_idx != int'(par[33]) || leave_tile_idx != int'(par[34]))
+      fail($sformatf("%0d of %0d records and %0d of %0d tile records left", leave_idx, par[33], leave_tile_idx, par[34]));
+    $display("end_order: %0d frames, LOST %0d, END_LOST %0d, %0d cycles with defect_tready low",
+             frames_done, lost_total, end_lost_total, tready_low_cycles);
+  endtask
+
   // saturation: defect_tready low while more than 256 frames pass. The
   // case's frame 0 opens the run, frame 1 is repeated and frame 2 closes it.
   int end_lost_reads = 0;
@@ -1347,6 +1502,7 @@
       "workload": run_workload();
       "backpressure": run_backpressure();
       "saturation": run_saturation();
+      "end_order": run_end_order();
       "ring": run_ring();
       "core_reset": run_core_reset();
       "ring_reset": run_ring_reset();
