--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -324,7 +324,7 @@
 
 
 def schedule_words(edges, windows=()):
-    """Edges for the testbench, bit 31 set on those in an end window."""
+    """Edges for the testbench, bit 31 set on those in a window or a pulse."""
     return [(edge.frame << 32) | (int(index in windows) << 31) | (edge.line << 16)
             | (int(edge.ready) << 15) | edge.offset
             for index, edge in enumerate(edges)]
@@ -652,6 +652,52 @@
     (0, None, None),
 ]
 
+# Frames added to the end-order run, all with the warp off, as (TILE_EN,
+# kind, values). Frame 12 fills the queue again in a stall and its
+# frame-end record waits. A pair is a run closed by pixel 510 and a
+# one-pixel run at 511 on the given judged line, with a pulse of
+# defect_tready (first cycle high, cycles high) counted from the close by
+# pixel 511. Room at the close goes to the older frame-end record, so the
+# first run is lost as the second is made (frames 13 and 15), and without
+# room at the close it is lost to the full queue (frame 14). Each tile row of
+# a cut frame has pulses that let all but the given column in, and the
+# last pulse makes room as the next row starts, so that column enters as
+# its row is cut. Row 1 is cut by the next frame's first line. The queue
+# drains on judged line 2 of the second last frame.
+END_ORDER_ADDED = [
+    (0, "fill", None),
+    (0, "pair", (6, -1, 2)),
+    (0, "pair", (6, 0, 2)),
+    (0, "pair", (15, -1, 2)),
+    (1, "cut", (63, 63)),
+    (1, "cut", (61, 62)),
+    (1, "cut", (62, 61)),
+    (1, "drain", None),
+    (1, "follow", None),
+]
+PULSE_OFFSET = 60
+
+
+def pair_image(template, line):
+    image = template.copy()
+    for x in list(range(500, 510)) + [511]:
+        image[line, x] = 255 if template[line, x] < 128 else 0
+    return image
+
+
+def row_pulses(frame, lines, count, height):
+    """Pulses of at most PULSE_LIMIT cycles, one a judged line, that let `count` records leave."""
+    edges = []
+    for line in lines:
+        width = min(count, gtc.PULSE_LIMIT)
+        if width == 0:
+            break
+        rise = gtc.line_edge(frame, line, PULSE_OFFSET - gtc.LAST_CLOSE, True, height)
+        edges += [rise, gtc.Edge(rise.frame, rise.line, rise.offset + width, False)]
+        count -= width
+    assert count == 0, f"{count} records left for the pulses of frame {frame}"
+    return edges
+
 
 def case_end_order():
     case = Case("end_order", 1212)
@@ -685,6 +731,33 @@
         stream.append(gtc.StreamFrame(height, result.defects, result.tiles, result.frame_end))
     case.plan = [ref] * len(END_ORDER_FRAMES)
 
+    # The plan has room for 16 frames, so the reference set repeats
+    added = len(END_ORDER_FRAMES)
+    case.plan_repeat = 1
+    for index, (tile_en, kind, values) in enumerate(END_ORDER_ADDED):
+        number = added + index
+        s = settings_of(height_rows=2, warp_en=0, tile_en=tile_en, margin=4)
+        previous = END_ORDER_ADDED[index - 1][0] if index else END_ORDER_FRAMES[-1][0]
+        if tile_en != previous:
+            case.program(s, frame=number - 1, line=1)
+        image = template.copy()
+        if kind == "fill":
+            for y in range(4, 12):
+                image = add_spots(case.rng, image, 3, lines=[y], width=(2, 5))
+        elif kind == "pair":
+            image = pair_image(template, values[0])
+        elif kind == "follow":
+            image = add_spots(case.rng, image, 6, lines=list(range(4, 12)), width=(2, 5))
+        result = case.frame(image, ref, s, number)
+        if kind == "pair":
+            assert result.defects == [gtc.defect_record(values[0], 500, 10),
+                                      gtc.defect_record(values[0], 511, 1)], result.defects
+        elif kind == "fill":
+            assert len(result.defects) > gtc.QUEUE_HOLD + 4
+        elif kind != "follow":
+            assert not result.defects
+        stream.append(gtc.StreamFrame(height, result.defects, result.tiles, result.frame_end))
+
     timing = stream[0].defects[0]
     assert (timing >> 18) & 0xFFF == 0 and gtc.closes_at_end(timing)
     assert len(stream[0].defects) > gtc.QUEUE_HOLD + 4
@@ -699,9 +772,40 @@
             windows.add(len(edges))
             edges.append(gtc.end_edge(number, start + width, False))
 
+    # The added frames
+    for index, (_, kind, values) in enumerate(END_ORDER_ADDED):
+        number = added + index
+        new = []
+        if kind == "fill":
+            edges.append(gtc.Edge(number + 1, 2, edge_offset(stream[number].defects, 2), False))
+        elif kind == "pair":
+            line, start, width = values
+            new = [gtc.line_edge(number, line, start, True, height),
+                   gtc.line_edge(number, line, start + width, False, height)]
+        elif kind == "cut":
+            # The older frame-end record takes the first room of row 0
+            for row, column in enumerate(values):
+                new += row_pulses(number, range(8 * row + 1, 8 * row + 7), column + 1 - row, height)
+                new += [gtc.line_edge(number, 8 * row + 7, gtc.NEXT_LINE - 1, True, height),
+                        gtc.line_edge(number, 8 * row + 7, gtc.NEXT_LINE, False, height)]
+        elif kind == "drain":
+            edges.append(gtc.Edge(number + 1, 2, edge_offset(stream[number].defects, 2), True))
+        windows.update(range(len(edges), len(edges) + len(new)))
+        edges += new
+
     expected = gtc.stream_records(stream, edges)
     ends = [record for record in expected.records if record >> 30 == 0b11]
     assert expected.end_lost == 3 and len(ends) == len(stream) - 3
+    # Each pair loses its first run to its own frame, and of the cut frames
+    # only the one whose rows are cut as column 63 enters loses nothing
+    lost_in = {(record >> 16) & 0xFF: bool(record & gtc.FRAME_END_BIT) for record in ends}
+    marked = {number: lost_in[number] for number in range(added + 1, added + 7)}
+    assert marked == {13: True, 14: True, 15: True, 16: False, 17: True, 18: True}, marked
+    closes = [(record >> 16) & 0xFF for record in ends]
+    lost_rows = [len(stream[number].tiles) - sum(1 for segment, _ in expected.tiles
+                                                 if segment == closes.index(number))
+                 for number in range(added + 4, added + 7)]
+    assert lost_rows == [0, 3, 3], lost_rows
     case.stream = expected
     case.edges = schedule_words(edges, windows)
     case.extra.update({32: len(case.edges), 33: len(expected.records), 34: len(expected.tiles),
--- a/model/gtc_model.py
+++ b/model/gtc_model.py
@@ -421,11 +421,19 @@
 IDLE_SHOW = 3
 NEXT_LINE = 5
 
-# Edges this close to the end of a frame's last judged line are followed
-# cycle by cycle, in an end window
+# Edges this close to the end of a judged line are followed cycle by cycle,
+# in a window. At a frame's last line it is an end window.
 WINDOW_BEFORE = 16
 WINDOW_AFTER = 64
 JUDGE_LAG = 16
+WINDOW_RECORDS = LINE_PIXELS - 2 - EDGE_BEFORE - WINDOW_BEFORE
+
+# A short pulse of defect_tready in a stall lets exactly as many records
+# leave as it is long. The queue then refills from the waiting frame-end
+# record and tile row, a tile record at most TILE_FETCH cycles after the one
+# before, which must be over before the next edge and the line's end.
+PULSE_LIMIT = 12
+TILE_FETCH = 16
 
 
 def edge_is_quiet(defects, line, offset):
@@ -447,11 +455,33 @@
     return Edge(frame + 1, JUDGE_LAG - 1, LAST_CLOSE + cycle, ready)
 
 
+def line_edge(frame, line, cycle, ready, height):
+    """An edge `cycle` cycles after pixel 511 of judged line `line` of frame `frame` closes a run.
+
+    The frame is `height` lines high, and its last JUDGE_LAG lines run in step
+    with image lines of the next frame.
+    """
+    image_line = line + JUDGE_LAG
+    if image_line >= height:
+        return Edge(frame + 1, image_line - height, LAST_CLOSE + cycle, ready)
+    return Edge(frame, image_line, LAST_CLOSE + cycle, ready)
+
+
 def closes_at_end(record):
     """Pixel 511 closes the run, whether it is the run's last pixel or the first after it."""
     return run_last_pixel(record) >= LINE_PIXELS - 2
 
 
+def offer_cycle(record):
+    """Cycle from the close by pixel 511 in which the run's record is first offered."""
+    return min(run_last_pixel(record) - (LINE_PIXELS - 3), OFFER)
+
+
+def pulse_span(offset, width):
+    """Cycles from the start of a pulse's line until its refill is over."""
+    return offset + width + width * TILE_FETCH + EDGE_AFTER
+
+
 def stream_events(frames, edges):
     """Every event of the output side as (judged line, position, kind, frame, data).
 
@@ -462,10 +492,12 @@
     previous line's last records and frame-end record up to 12 cycles into the
     next line, hence the margins around an edge.
 
-    Edges close to the end of a frame's last judged line form an end window
-    instead. Its event holds the run that pixel 511 closes, the frame-end
-    record, the cut of the frame's last tile row and the start of the next
-    frame's first one, with the edges in cycles from the close.
+    Edges close to the end of a judged line form a window instead. Its event
+    holds the records of the line's last pixels with the cycles they are
+    offered in, the frame-end record at a frame's last line, the cut of a tile
+    row and the start of the next one where the next line starts a row, and
+    the edges, all in cycles from the close by pixel 511. A rise followed
+    within PULSE_LIMIT cycles by a fall on the same line is a pulse.
     """
     events = []
     base = []
@@ -477,9 +509,9 @@
     def owner_of(line):
         return max((f for f in range(len(frames)) if base[f] <= line), default=None)
 
-    # Edges, each either in an end window or on its own
+    # Edges, each in a window, in a pulse or on its own
     windows = {}
-    single = []
+    placed = []
     level = True
     for edge in edges:
         if edge.ready == level:
@@ -491,66 +523,107 @@
         # or none at all before the first frame's line 16
         line = base[edge.frame] + edge.line - JUDGE_LAG
         owner = owner_of(line)
-        if (owner is not None and line == base[owner] + frames[owner].height - 1
-                and edge.offset >= LAST_CLOSE - WINDOW_BEFORE):
+        if owner is not None and edge.offset >= LAST_CLOSE - WINDOW_BEFORE:
             if edge.offset > LAST_CLOSE + WINDOW_AFTER:
-                raise Unpredictable(f"edge {edge} is past the end window of frame {owner}")
-            windows.setdefault(owner, []).append((edge.offset - LAST_CLOSE, edge.ready))
+                raise Unpredictable(f"edge {edge} is past the window of its line")
+            windows.setdefault((owner, line - base[owner]), []).append((edge.offset - LAST_CLOSE, edge.ready))
+            placed.append(None)
+            continue
+        placed.append((line, owner, edge))
+    if not level:
+        raise Unpredictable("defect_tready is left low")
+
+    single = []
+    index = 0
+    while index < len(placed):
+        if placed[index] is None:
+            index += 1
+            continue
+        line, owner, edge = placed[index]
+        after = placed[index + 1] if index + 1 < len(placed) else None
+        if (edge.ready and after is not None and after[0] == line
+                and 0 < after[2].offset - edge.offset <= PULSE_LIMIT):
+            width = after[2].offset - edge.offset
+            end = pulse_span(edge.offset, width)
+            if owner is None or edge.offset < EDGE_EARLIEST or end > LAST_CLOSE - WINDOW_BEFORE:
+                raise Unpredictable(f"pulse at edge {edge} does not refill within its line")
+            for record in frames[owner].defects:
+                if ((record >> 18) & 0xFFF == line - base[owner]
+                        and edge.offset - EDGE_BEFORE <= run_last_pixel(record) < end):
+                    raise Unpredictable(f"a defect record is made close to the pulse at edge {edge}")
+            following = next((item for item in placed[index + 2:] if item is not None), None)
+            if following is not None and following[0] == line and following[2].offset < end:
+                raise Unpredictable(f"edge {following[2]} comes before the pulse at edge {edge} has refilled")
+            single.append((line, edge.offset, "pulse", edge.frame, width))
+            index += 2
             continue
         if owner is not None and not edge_is_quiet(frames[owner].defects, line - base[owner], edge.offset):
             raise Unpredictable(f"a defect record is made close to edge {edge}")
         single.append((line, edge.offset, "ready" if edge.ready else "stall", edge.frame, None))
-    if not level:
-        raise Unpredictable("defect_tready is left low")
+        index += 1
 
     for f, frame in enumerate(frames):
         rows = frame.height // TILE
         last_line = base[f] + frame.height - 1
-        window = windows.get(f)
-        closing = None
-        for index, record in enumerate(frame.defects):
+        window_lines = {y for (owner, y) in windows if owner == f}
+        for record in frame.defects:
             y = (record >> 18) & 0xFFF
-            if window is not None and y == frame.height - 1:
-                if closes_at_end(record):
-                    closing = index
-                    continue
-                if run_last_pixel(record) >= LINE_PIXELS - 2 - EDGE_BEFORE - WINDOW_BEFORE:
-                    raise Unpredictable(f"a defect record of frame {f} is made close to its end window")
+            if y in window_lines and run_last_pixel(record) >= WINDOW_RECORDS:
+                continue
             events.append((base[f] + y, run_last_pixel(record), "defect", f, record))
         if frame.tiles:
             if len(frame.tiles) != rows * TILE_COLUMNS:
                 raise ValueError(f"frame {f} has {len(frame.tiles)} tile records")
+            previous_last = (f - 1, frames[f - 1].height - 1) if f > 0 else None
             for r in range(rows):
                 row = frame.tiles[TILE_COLUMNS * r:TILE_COLUMNS * (r + 1)]
-                # The first row of a frame that follows an end window starts in it
-                if not (r == 0 and f - 1 in windows):
+                # A row that starts or is cut at the end of a window's line
+                # starts or is cut in the window
+                if (f, TILE * r - 1) not in windows and not (r == 0 and previous_last in windows):
                     events.append((base[f] + TILE * r, -1, "row", f, (r, row)))
                 # The last row is cut when the next frame's first line is judged
-                if r + 1 < rows or (f + 1 < len(frames) and window is None):
+                if (r + 1 < rows or f + 1 < len(frames)) and (f, TILE * r + TILE - 1) not in windows:
                     events.append((base[f] + TILE * r + TILE, -2, "cut", f, r))
-        if window is None:
+        if (f, frame.height - 1) not in windows:
             events.append((last_line, LINE_PIXELS + 64, "end", f, frame.frame_end))
-            continue
 
-        # The next line's first records must come after the window
-        after = owner_of(last_line + 1)
-        if after is not None:
-            latest = max(cycle for cycle, _ in window) - NEXT_LINE + EDGE_BEFORE
-            for record in frames[after].defects:
-                if (base[after] + ((record >> 18) & 0xFFF) == last_line + 1
-                        and run_last_pixel(record) < latest):
-                    raise Unpredictable(f"a defect record of frame {after} is made close to "
-                                        f"the end window of frame {f}")
-        following = frames[f + 1] if f + 1 < len(frames) else None
-        events.append((last_line, LINE_PIXELS + 64, "window", f, dict(
-            record=None if closing is None else frame.defects[closing],
-            frame_end=frame.frame_end, edges=window,
-            cut=rows - 1 if frame.tiles and following is not None else None,
-            next_row=following.tiles[:TILE_COLUMNS] if following is not None and following.tiles else None,
-            line=last_line)))
+        for y in sorted(window_lines):
+            window = windows[(f, y)]
+            line = base[f] + y
+            last = y == frame.height - 1
+
+            # The next line's first records must come after the window
+            after = owner_of(line + 1)
+            if after is not None:
+                latest = max(cycle for cycle, _ in window) - NEXT_LINE + EDGE_BEFORE
+                for record in frames[after].defects:
+                    if (base[after] + ((record >> 18) & 0xFFF) == line + 1
+                            and run_last_pixel(record) < latest):
+                        raise Unpredictable(f"a defect record of frame {after} is made close to "
+                                            f"the window of frame {f} line {y}")
+            offers = [(offer_cycle(record), record) for record in frame.defects
+                      if (record >> 18) & 0xFFF == y and run_last_pixel(record) >= WINDOW_RECORDS]
+            if any(cycle < -WINDOW_BEFORE for cycle, _ in offers):
+                raise Unpredictable(f"a defect record of frame {f} is made close to the window of line {y}")
+            cut = next_row = None
+            next_frame = f
+            if last:
+                following = frames[f + 1] if f + 1 < len(frames) else None
+                if frame.tiles and following is not None:
+                    cut = rows - 1
+                if following is not None and following.tiles:
+                    next_row = following.tiles[:TILE_COLUMNS]
+                    next_frame = f + 1
+            elif y % TILE == TILE - 1 and frame.tiles:
+                cut = y // TILE
+                next_row = frame.tiles[TILE_COLUMNS * (cut + 1):TILE_COLUMNS * (cut + 2)]
+            events.append((line, LINE_PIXELS + 64, "window", f, dict(
+                offers=sorted(offers), last=last, frame_end=frame.frame_end if last else None,
+                edges=window, cut=cut, next_row=next_row, next_frame=next_frame,
+                next_index=0 if last else y // TILE + 1, line=line)))
 
     events.extend(single)
-    order = {"cut": 0, "row": 1, "ready": 2, "stall": 2, "defect": 3, "end": 4, "window": 4}
+    order = {"cut": 0, "row": 1, "ready": 2, "stall": 2, "pulse": 2, "defect": 3, "end": 4, "window": 4}
     events.sort(key=lambda event: (event[0], event[1], order[event[2]]))
     return events
 
@@ -637,55 +710,63 @@
                 pending["lost"] = True
                 pending["tiles"] = False
 
-    def end_window(f, data):
+    def line_window(f, data):
         nonlocal held, pending, waiting_row, lost_defects, dropped
         line = data["line"]
+        name = f"the {'end ' if data['last'] else ''}window of frame {f}" + ("" if data["last"] else f" line {line}")
         if ready:
-            raise Unpredictable(f"defect_tready is high as the end window of frame {f} opens")
+            raise Unpredictable(f"defect_tready is high as {name} opens")
         if stall_line is None or line < stall_line + 2:
-            raise Unpredictable(f"the end window of frame {f} opens before its stall has settled")
+            raise Unpredictable(f"{name} opens before its stall has settled")
         levels = dict(data["edges"])
         cycles = sorted(levels)
-        record = data["record"]
-        offered = record is not None
+        offers = dict(data["offers"])
+        if len(offers) != len(data["offers"]):
+            raise ValueError(f"two records offered in one cycle in {name}")
         structure = data["cut"] is not None or data["next_row"] is not None
-        stop = max(cycles[-1], OFFER + 1, NEXT_LINE if structure else 0)
+        stop = max([cycles[-1], NEXT_LINE if structure else 0]
+                   + ([OFFER + 1] if data["last"] else []) + [cycle + 1 for cycle in offers])
         if levels[cycles[-1]] and structure and cycles[-1] <= NEXT_LINE:
-            raise Unpredictable(f"the end window of frame {f} drains before its tile rows change")
+            raise Unpredictable(f"{name} drains before its tile rows change")
 
         # A row that has waited since before the window has its next record
         # fetched. After one enters, the next fetch takes a few cycles.
         tile_ready = waiting_row is not None
         level = False
-        cycle = min(cycles[0], OFFER)
-        while cycle <= stop or (not level and pending is not None and not pending["tiles"]
-                                and len(held) < QUEUE_HOLD):
+        holding = None
+        cycle = min([cycles[0]] + ([OFFER] if data["last"] else []) + list(offers))
+        while (cycle <= stop or holding is not None
+               or (not level and pending is not None and not pending["tiles"] and len(held) < QUEUE_HOLD)):
             level = levels.get(cycle, level)
             room = len(held) < QUEUE_HOLD
+            if cycle in offers:
+                holding = offers[cycle]
+            report = offers.get(cycle + 1)
             end_go = (pending is not None and not pending["tiles"] and not pending.get("wait")
                       and room)
-            waits = offered and cycle >= OFFER
+            waits = holding is not None
             record_go = waits and room and not end_go
-            record_lost = waits and not room
+            # A waiting record is lost when the queue is full, or when the next
+            # one is made while an older frame-end record takes the entry
+            record_lost = waits and (not room or (end_go and report is not None))
             tile_go = (waiting_row is not None and room and not end_go and not waits
                        and (pending is None or pending["tiles"]))
-            if tile_go and (not tile_ready or cycle == NEXT_LINE):
-                raise Unpredictable(f"a tile record may enter in the end window of frame {f}, "
-                                    f"cycle {cycle}")
+            if tile_go and not tile_ready:
+                raise Unpredictable(f"a tile record may enter in {name}, cycle {cycle}")
             if level and len(held) < 2:
-                raise Unpredictable(f"the queue runs empty in the end window of frame {f}")
+                raise Unpredictable(f"the queue runs empty in {name}")
             leaving = held.pop(0) if level else None
 
             if end_go:
                 held.append(("end", pending))
                 pending = None
             if record_go:
-                held.append(("record", record))
-                offered = False
+                held.append(("record", holding))
             if record_lost:
                 lost_defects += 1
                 frame_lost[f] = True
-                offered = False
+            if record_go or record_lost:
+                holding = None
             if tile_go:
                 held.append(("tile", waiting_row["records"].pop(0)))
                 tile_ready = False
@@ -694,7 +775,7 @@
                         pending["tiles"] = False
                     waiting_row = None
 
-            if cycle == OFFER:
+            if data["last"] and cycle == OFFER:
                 # An older frame-end record still waiting is dropped
                 drop = pending is not None
                 if drop:
@@ -702,19 +783,22 @@
                 pending = dict(frame=f, record=data["frame_end"],
                                lost=frame_lost[f] or record_lost or drop,
                                tiles=waiting_row is not None and waiting_row["frame"] == f,
-                               wait=waits and not record_go and not record_lost)
+                               wait=holding is not None)
             elif pending is not None and pending.get("wait"):
                 if record_lost:
                     pending["lost"] = True
                 pending["wait"] = False
 
+            # A tile record that enters as its row is cut is not counted as cut
             if cycle == NEXT_LINE:
                 if data["cut"] is not None:
                     cut(f, data["cut"])
                 if data["next_row"] is not None:
                     if len(held) < QUEUE_HOLD:
-                        raise Unpredictable(f"tile row 0 of frame {f + 1} starts with the queue not yet full")
-                    waiting_row = dict(frame=f + 1, row=0, line=line + 1, records=list(data["next_row"]))
+                        raise Unpredictable(f"tile row {data['next_index']} of frame {data['next_frame']} "
+                                            f"starts with the queue not yet full")
+                    waiting_row = dict(frame=data["next_frame"], row=data["next_index"], line=line + 1,
+                                       records=list(data["next_row"]))
                     tile_ready = False
 
             if leaving is not None:
@@ -725,7 +809,33 @@
             rise(line + 1)
         elif (waiting_row is not None and len(held) < QUEUE_HOLD
               and (pending is None or pending["tiles"])):
-            raise Unpredictable(f"tile records fill the queue after the end window of frame {f}")
+            raise Unpredictable(f"tile records fill the queue after {name}")
+
+    def pulse(line, width):
+        nonlocal held, pending, waiting_row
+        if ready:
+            raise Unpredictable(f"pulse on judged line {line} while defect_tready is high")
+        if stall_line is None or line < stall_line + 2:
+            raise Unpredictable(f"pulse on judged line {line} before its stall has settled")
+        if len(held) < QUEUE_HOLD:
+            raise Unpredictable(f"pulse on judged line {line} with the queue not full")
+        for _ in range(width):
+            leave(held.pop(0))
+
+        # The waiting frame-end record enters first unless it waits for its
+        # tile row, then the row's records one by one
+        while len(held) < QUEUE_HOLD:
+            if pending is not None and not pending["tiles"]:
+                held.append(("end", pending))
+                pending = None
+            elif waiting_row is not None:
+                held.append(("tile", waiting_row["records"].pop(0)))
+                if not waiting_row["records"]:
+                    if pending is not None and pending["frame"] == waiting_row["frame"]:
+                        pending["tiles"] = False
+                    waiting_row = None
+            else:
+                break
 
     for line, position, kind, f, data in stream_events(frames, edges):
         if kind == "defect":
@@ -766,7 +876,10 @@
                 pending = end
 
         elif kind == "window":
-            end_window(f, data)
+            line_window(f, data)
+
+        elif kind == "pulse":
+            pulse(line, data)
 
         elif kind == "ready":
             rise(line)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -658,6 +658,152 @@
             continue
         raise AssertionError(f"schedule {edges} was accepted")
 
+
+# Line windows: a run closed by pixel 510 and a one-pixel run at 511
+
+def pair_frame(number, line, height=H):
+    """A run closed by pixel 510 and a one-pixel run at 511, both on judged line `line`."""
+    defects = [gtc.defect_record(line, 500, 10), gtc.defect_record(line, 511, 1)]
+    return gtc.StreamFrame(height, defects, [], gtc.frame_end_record(number, 2, 0))
+
+
+def pair_run(line, start, width, filler=20):
+    """A stall from frame 0 on, a pulse at the end of frame 1's line `line`, and a rise in frame 2."""
+    frames = [stream_frame(0, [4], per_line=filler), pair_frame(1, line), stream_frame(2, [])]
+    edges = [gtc.Edge(0, 18, 60, False), gtc.line_edge(1, line, start, True, H),
+             gtc.line_edge(1, line, start + width, False, H), gtc.Edge(2, 20, 60, True)]
+    return frames, gtc.stream_records(frames, edges)
+
+
+def test_offer_cycles():
+    assert gtc.offer_cycle(gtc.defect_record(6, 500, 10)) == 0
+    assert gtc.offer_cycle(gtc.defect_record(6, 505, 6)) == 1
+    assert gtc.offer_cycle(gtc.defect_record(6, 511, 1)) == 1
+    assert gtc.offer_cycle(gtc.defect_record(6, 490, 5)) == -15
+    assert gtc.line_edge(1, 6, -1, True, 24) == gtc.Edge(1, 22, gtc.LAST_CLOSE - 1, True)
+    assert gtc.line_edge(1, 15, 2, False, 16) == gtc.end_edge(1, 2, False)
+
+
+def test_line_window_held_record_is_lost_and_counted():
+    # Room at the close of pixel 510's run and the next: the older frame-end
+    # record takes the first, so the waiting run is lost as the one at 511 is
+    # made, counted in LOST and in its own frame's bit 29
+    for line in (6, 12):
+        frames, result = pair_run(line, -1, 2)
+        assert result.records == (frames[0].defects[:17] + [frames[0].frame_end | gtc.FRAME_END_BIT,
+                                                            frames[1].defects[1],
+                                                            frames[1].frame_end | gtc.FRAME_END_BIT,
+                                                            frames[2].frame_end])
+        assert result.lost == 4 and result.lost_defects == 4 and result.end_lost == 0
+
+
+def test_line_window_full_queue_loses_the_record_once():
+    # No room at the close: the run is lost to the full queue, the older
+    # frame-end record enters next and the run at 511 after it
+    frames, result = pair_run(6, 0, 2)
+    assert result.records == (frames[0].defects[:17] + [frames[0].frame_end | gtc.FRAME_END_BIT,
+                                                        frames[1].defects[1],
+                                                        frames[1].frame_end | gtc.FRAME_END_BIT,
+                                                        frames[2].frame_end])
+    assert result.lost == 4 and result.lost_defects == 4
+
+
+def test_line_window_without_an_older_end_keeps_both():
+    frames, result = pair_run(6, -1, 2, filler=16)
+    assert result.records == (frames[0].defects + [frames[0].frame_end] + frames[1].defects
+                              + [frames[1].frame_end, frames[2].frame_end])
+    assert result.lost == 0
+
+
+def test_end_window_pair_loses_the_first_to_its_own_frame():
+    frames = [stream_frame(0, [4]), pair_frame(1, H - 1), stream_frame(2, [])]
+    edges = [gtc.Edge(0, 18, 60, False), gtc.end_edge(1, -1, True), gtc.end_edge(1, 1, False),
+             gtc.Edge(2, 20, 60, True)]
+    result = gtc.stream_records(frames, edges)
+    assert result.records == (frames[0].defects[:17] + [frames[0].frame_end | gtc.FRAME_END_BIT,
+                                                        frames[1].defects[1],
+                                                        frames[1].frame_end | gtc.FRAME_END_BIT,
+                                                        frames[2].frame_end])
+    assert result.lost == 4 and result.end_lost == 0
+
+
+# Pulses and tile rows cut as a record enters
+
+def row_pulses(frame, lines, count):
+    """Pulses of at most PULSE_LIMIT cycles, one a judged line of a 16-line frame, letting `count` records leave."""
+    edges = []
+    for line in lines:
+        width = min(count, gtc.PULSE_LIMIT)
+        if width == 0:
+            break
+        edges += [gtc.line_edge(frame, line, 60 - gtc.LAST_CLOSE, True, 16),
+                  gtc.line_edge(frame, line, 60 - gtc.LAST_CLOSE + width, False, 16)]
+        count -= width
+    assert count == 0
+    return edges
+
+
+def cut_run(first, second):
+    """Frame 1's rows cut as column `first` of row 0 and column `second` of row 1 enter."""
+    frames = [stream_frame(0, [4], height=16), stream_frame(1, [], tiles=True, height=16),
+              stream_frame(2, [], tiles=True, height=16), stream_frame(3, [], height=16)]
+    # Frame 0's frame-end record enters with the first pulse of row 0
+    edges = ([gtc.Edge(1, 2, 60, False)] + row_pulses(1, range(1, 7), first + 1)
+             + [gtc.line_edge(1, 7, gtc.NEXT_LINE - 1, True, 16), gtc.line_edge(1, 7, gtc.NEXT_LINE, False, 16)]
+             + row_pulses(1, range(8, 14), second)
+             + [gtc.end_edge(1, gtc.NEXT_LINE - 1, True), gtc.end_edge(1, gtc.NEXT_LINE, False),
+                gtc.Edge(3, 2, 60, True)])
+    return frames, gtc.stream_records(frames, edges)
+
+
+def test_pulses_let_exactly_their_length_through():
+    frames, result = cut_run(63, 63)
+    sent = [record for _, record in result.tiles]
+    assert sent == frames[1].tiles + frames[2].tiles
+    assert result.lost_tiles == 0 and result.lost == 3
+
+
+def test_tile_record_entering_at_the_cut_is_sent():
+    # Column 63 enters as each row is cut: nothing of frame 1 is lost, and
+    # its frame-end record has bit 29 clear
+    frames, result = cut_run(63, 63)
+    assert result.records == (frames[0].defects[:17] + [frames[0].frame_end | gtc.FRAME_END_BIT,
+                                                        frames[1].frame_end, frames[2].frame_end,
+                                                        frames[3].frame_end])
+    # Columns 61 and 62 enter: the two and one after them are lost
+    frames, result = cut_run(61, 62)
+    sent = [record for _, record in result.tiles]
+    assert sent == frames[1].tiles[:62] + frames[1].tiles[64:127] + frames[2].tiles
+    assert result.lost_tiles == 3 and result.lost == 6
+    assert result.records[18] == frames[1].frame_end | gtc.FRAME_END_BIT
+    # Tile records leave in frame 1's segment, after frame 0's frame-end record
+    assert {segment for segment, _ in result.tiles[:125]} == {1}
+
+
+def test_pulses_refuse_timing_dependent_schedules():
+    frames = [stream_frame(0, [4], height=16), stream_frame(1, [5], per_line=2, tiles=True, height=16),
+              stream_frame(2, [], height=16)]
+    stall_edge = gtc.Edge(1, 2, 60, False)
+    rise = gtc.Edge(2, 4, 60, True)
+    refused = [
+        # Longer than a pulse may be
+        [stall_edge, gtc.Edge(2, 1, 60, True), gtc.Edge(2, 1, 60 + gtc.PULSE_LIMIT + 1, False), rise],
+        # The next edge comes before the refill is over
+        [stall_edge, gtc.Edge(2, 1, 60, True), gtc.Edge(2, 1, 64, False),
+         gtc.Edge(2, 1, 100, True), gtc.Edge(2, 1, 101, False), rise],
+        # A run of the line ends during the refill
+        [stall_edge, gtc.Edge(2, 5, 60, True), gtc.Edge(2, 5, 70, False), rise],
+        # The refill would run into the end of the line
+        [stall_edge, gtc.Edge(2, 1, 400, True), gtc.Edge(2, 1, 408, False), rise],
+    ]
+    for edges in refused:
+        try:
+            gtc.stream_records(frames, edges)
+        except gtc.Unpredictable:
+            continue
+        raise AssertionError(f"schedule {edges} was accepted")
+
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
-build/eco/src/rtl/line_control.v
-build/eco/src/rtl/stream_in.v
-build/eco/src/rtl/correlator.v
-build/eco/src/rtl/accumulator.v
-build/eco/src/rtl/prefix_adder.v
-build/eco/src/rtl/normalizer.v
-build/eco/src/rtl/smoother.v
-build/eco/src/rtl/warp.v
-build/eco/src/rtl/judge.v
-build/eco/src/rtl/ring.v
-build/eco/src/rtl/sram_sp_512x64.v
-build/eco/src/rtl/sram_tp_512x32.v
-build/eco/src/rtl/clock_gate.v
-build/eco/src/rtl/sync_cell.v
-build/eco/src/rtl/reset_sync.v
-build/eco/src/rtl/nootka_gtc.v
-build/eco/src/tb/nootka_gtc_tb.sv
+build/eco-1.2/src/rtl/line_control.v
+build/eco-1.2/src/rtl/stream_in.v
+build/eco-1.2/src/rtl/correlator.v
+build/eco-1.2/src/rtl/accumulator.v
+build/eco-1.2/src/rtl/prefix_adder.v
+build/eco-1.2/src/rtl/normalizer.v
+build/eco-1.2/src/rtl/smoother.v
+build/eco-1.2/src/rtl/warp.v
+build/eco-1.2/src/rtl/judge.v
+build/eco-1.2/src/rtl/ring.v
+build/eco-1.2/src/rtl/sram_sp_512x64.v
+build/eco-1.2/src/rtl/sram_tp_512x32.v
+build/eco-1.2/src/rtl/clock_gate.v
+build/eco-1.2/src/rtl/sync_cell.v
+build/eco-1.2/src/rtl/reset_sync.v
+build/eco-1.2/src/rtl/nootka_gtc.v
+build/eco-1.2/src/tb/nootka_gtc_tb.sv
--- a/tb/nootka_gtc_tb.sv
+++ b/tb/nootka_gtc_tb.sv
@@ -11,7 +11,7 @@
   localparam int DEF_RECS = 16384;
   localparam int TILE_RECS = 8192;
   localparam int RING_ENTRIES = 256;
-  localparam int EDGES = 64;
+  localparam int EDGES = 256;
   localparam int MAX_SEQ = 64;
   localparam int MAX_LINES = 64;
   localparam int LINE_PERIOD = 528;
@@ -159,7 +159,7 @@
 
   task automatic load_cases();
     string dir;
-    dir = {"build/eco/cases/", test, "/"};
+    dir = {"build/eco-1.2/cases/", test, "/"};
     par[0] = '0;
     $readmemh({dir, "params.hex"}, par);
     if (par[0] !== MAGIC) begin
@@ -227,6 +227,15 @@
   // Expected frames in flight, oldest first
   int exp_q [$];
 
+  // Records and frame-end records made since the last core reset: a frame
+  // makes its runs and, with TILE_EN at 1, 64 tile records a tile row
+  int made_records = 0;
+  int made_frames = 0;
+
+  function automatic int frame_records(input int f);
+    return fc(f, 4) + (fc(f, 14) & 2 ? 64 * (fc(f, 1) / 8) : 0);
+  endfunction
+
   task automatic image_idle();
     img_tvalid = 1'b0;
     img_tuser = 1'b0;
@@ -246,6 +255,8 @@
     seq_count++;
     seq_case[seq % MAX_SEQ] = f;
     exp_q.push_back(seq);
+    made_records += frame_records(f) + 1;
+    made_frames++;
     aborted = 1'b0;
     for (int y = 0; y < h && !aborted; y++) begin
       image_idle();
@@ -505,6 +516,95 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Lost records
+
+  // Every record made since the last core reset is received or counted in
+  // LOST. Bit 29 of a frame-end record is set exactly when a record of its
+  // frame was lost or an older frame-end record was dropped in its favour.
+  int received_records = 0;
+  int received_ends = 0;
+  int segment_records = 0;
+  int loss_frame = 0;
+
+  task automatic loss_restart();
+    made_records = 0;
+    made_frames = 0;
+    received_records = 0;
+    received_ends = 0;
+    segment_records = 0;
+    loss_frame = 0;
+  endtask
+
+  task automatic check_loss_bit(input logic [31:0] rec);
+    int first;
+    int latest;
+    int seq;
+    int made;
+    received_records++;
+    if (rec[31:30] != 2'b11) begin
+      segment_records++;
+      return;
+    end
+    received_ends++;
+
+    // Frames since the reset, not yet closed, that carry the record's number
+    first = -1;
+    latest = -1;
+    for (int n = loss_frame; order_base + n <= last_sent; n++)
+      if (8'(n) == rec[23:16]) begin
+        if (first < 0) first = n;
+        latest = n;
+      end
+    if (first < 0)
+      $display("bit 29 of frame-end record %08h not checked: no frame sent since the last core reset has its number", rec);
+    else if (first > loss_frame) begin
+      if (!rec[29])
+        fail($sformatf("frame-end record %08h closes frames %0d to %0d, so a frame-end record was dropped, with bit 29 clear",
+                       rec, loss_frame, first));
+    end else if (latest != first)
+      $display("bit 29 of frame-end record %08h not checked: frames %0d and %0d both carry its number", rec, first, latest);
+    else begin
+      seq = order_base + first;
+      made = frame_records(seq_case[seq % MAX_SEQ]);
+      if (segment_records > made)
+        fail($sformatf("frame %0d: %0d records before frame-end record %08h, %0d made", first, segment_records, rec, made));
+      else if (rec[29] !== (segment_records < made))
+        fail($sformatf("frame %0d: frame-end record %08h has bit 29 %s, %0d of its %0d records received",
+                       first, rec, rec[29] ? "set" : "clear", segment_records, made));
+    end
+    if (first >= 0) loss_frame = latest + 1;
+    segment_records = 0;
+  endtask
+
+  // LOST and END_LOST once every frame sent has closed
+  task automatic check_lost_count();
+    logic [7:0] low;
+    logic [7:0] high;
+    logic [7:0] ends;
+    int lost;
+    int dropped;
+    if (exp_q.size() != 0) begin
+      $display("LOST not checked against the records made: %0d frames still expected", exp_q.size());
+      return;
+    end
+    lost = made_records - received_records;
+    if (lost > 65535) lost = 65535;
+    dropped = made_frames - received_ends;
+    if (dropped > 255) dropped = 255;
+    reg_read(REG_LOST_LO, low);
+    reg_read(REG_LOST_HI, high);
+    reg_read(REG_END_LOST, ends);
+    $display("since the last core reset: %0d records made, %0d received, LOST %0d, %0d frames, %0d frame-end records received",
+             made_records, received_records, {high, low}, made_frames, received_ends);
+    if ({high, low} !== 16'(lost))
+      fail($sformatf("LOST reads %0d, %0d records made and %0d received since the last core reset", {high, low},
+                     made_records, received_records));
+    if (ends !== 8'(dropped))
+      fail($sformatf("END_LOST reads %0d, %0d frames made and %0d frame-end records received since the last core reset",
+                     ends, made_frames, received_ends));
+  endtask
+
+  // ---------------------------------------------------------------------
   // Output checker
 
   bit deadline_check = 1'b1;
@@ -671,6 +771,7 @@
   always @(negedge clk) begin
     #0.05;
     if (records_on && defect_tvalid === 1'b1 && defect_tready && !core_held()) begin
+      check_loss_bit(defect_tdata);
       check_order(defect_tdata);
       if (exact_order) take_exact(defect_tdata, defect_tlast);
       else take_record(defect_tdata, defect_tlast);
@@ -885,11 +986,13 @@
     if (value !== 8'(lost_total >> 8)) fail($sformatf("LOST_HI reads %02h, expected %02h", value, 8'(lost_total >> 8)));
     reg_read(REG_END_LOST, value);
     if (value !== 8'(end_lost_total)) fail($sformatf("END_LOST reads %02h, expected %02h", value, 8'(end_lost_total)));
+    check_lost_count();
   endtask
 
   // Frame numbers, FRAMES and LOST restart after a core reset
   task automatic core_counts_cleared();
     order_restart();
+    loss_restart();
     frame_number = 0;
     frames_since_reset = 0;
     lost_total = 0;
@@ -955,11 +1058,16 @@
       line = int'(edge_mem[i][27:16]);
       level = edge_mem[i][15];
       while (cur_seq < frame || (cur_seq == frame && cur_line < line)) @(negedge clk);
-      if (cur_seq != frame || cur_line != line) begin
+      // A window's last edges can fall just after the next image line starts
+      target = line_start[frame % MAX_SEQ][line] + 32'(edge_mem[i][14:0]);
+      if ((cur_seq != frame || cur_line != line) && (!window || cur_seq - frame >= MAX_SEQ - 2)) begin
         fail($sformatf("edge %0d missed: frame %0d line %0d already started", i, frame, line));
         continue;
       end
-      target = line_start[frame % MAX_SEQ][line] + 32'(edge_mem[i][14:0]);
+      if (cycle > target) begin
+        fail($sformatf("edge %0d missed: cycle %0d is past its cycle %0d", i, cycle, target));
+        continue;
+      end
       while (cycle < target) @(negedge clk);
 
       // The model takes every stall to start with the output register empty
