from collections import Counter

from scripts import spare_plan

ROW_HEIGHT = 3780
SITE = 480


def layout_text():
    lines = ["dbu 1000"]
    for index in range(260):
        orient = "R0" if index % 2 == 0 else "MX"
        y = index * ROW_HEIGHT
        lines.append(f"row 0 {y} 1000320 {y + ROW_HEIGHT} {SITE} {orient}")
    lines.append("obstacle 300000 300000 600000 400000")
    masters = set(spare_plan.GRID_KIT) | set(spare_plan.LOCAL_KIT)
    for master in sorted(masters):
        inputs = 0 if "tie" in master else 5 if "df" in master else 2
        lines.append(f"master {master} {4 * SITE} {inputs}")
    for x in range(25000, 1000000, 50000):
        for y in range(25000, 980000, 50000):
            lines.append(f"cell {x} {y}")
    for offset in range(0, 40000, 4000):
        lines.append(f"unit reg_port {100000 + offset} {100000 + offset}")
        lines.append(f"unit cdc {900000 - offset} {900000 - offset}")
    lines.append(f"id 0 high u_reg_port.u_id.g_bit\\[0\\].u_high sg13g2_tiehi {4 * SITE}")
    lines.append(f"id 0 low u_reg_port.u_id.g_bit\\[0\\].u_low sg13g2_tielo {4 * SITE}")
    lines.append("reader 0 500000 500000")
    return "\n".join(lines) + "\n"


def planned(tmp_path):
    path = tmp_path / "layout.txt"
    path.write_text(layout_text())
    layout = spare_plan.Layout(path)
    lines, clusters = spare_plan.plan(layout)
    return layout, lines, clusters


def test_every_cell_within_reach(tmp_path):
    layout, lines, clusters = planned(tmp_path)
    reach = spare_plan.REACH_UM * layout.dbu
    centres = [centre for centre, _ in clusters.values()]
    for x, y in layout.cells:
        if 300000 < x < 600000 and 300000 < y < 400000:
            continue
        assert min(abs(x - cx) + abs(y - cy) for cx, cy in centres) <= reach


def test_register_port_holds_release_1_3_change(tmp_path):
    _, _, clusters = planned(tmp_path)
    for unit in ("regport", "cdc"):
        counts = Counter(master for name, (_, placed) in clusters.items() if name.startswith(unit)
                         for _, master, role, *_ in placed if role == "spare")
        for master, count in spare_plan.CHANGE_1_3.items():
            assert counts[master] >= count, (unit, master)


def test_places_are_legal_and_apart(tmp_path):
    layout, lines, _ = planned(tmp_path)
    boxes = []
    for line in lines:
        words = line.split()
        if words[0] == "cell":
            x, y, orient = int(words[3]), int(words[4]), words[5]
        elif words[0] == "move":
            x, y, orient = int(words[2]), int(words[3]), words[4]
        else:
            continue
        assert x % SITE == 0 and y % ROW_HEIGHT == 0
        assert orient == ("R0" if (y // ROW_HEIGHT) % 2 == 0 else "MX")
        boxes.append((x, y, x + 4 * SITE))
    boxes.sort()
    for (x0, y0, x1), (u0, v0, u1) in zip(boxes, boxes[1:]):
        assert not (y0 == v0 and u0 < x1)
    for x0, y0, x1 in boxes:
        assert not (x0 < 600000 and x1 > 300000 and 300000 <= y0 < 400000)


def test_id_pair_beside_reader(tmp_path):
    _, lines, _ = planned(tmp_path)
    moves = [line.split() for line in lines if line.startswith("move")]
    assert len(moves) == 2
    (_, _, hx, hy, *_), (_, _, lx, ly, *_) = moves
    assert hy == ly and int(lx) == int(hx) + 4 * SITE
    assert abs(int(hx) - 500000) + abs(int(hy) - 500000) <= 30000


def test_pair_without_low_tie_stops(tmp_path):
    path = tmp_path / "layout.txt"
    path.write_text("\n".join(line for line in layout_text().splitlines() if " low " not in line) + "\n")
    try:
        spare_plan.plan(spare_plan.Layout(path))
    except RuntimeError as error:
        assert "ID bit 0 has ['high'] tie only" in str(error)
    else:
        raise AssertionError("plan accepted a half pair")
