import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tas_model as m  # noqa: E402


def marker_tail(time, links=range(m.LINKS)):
    return {link: [(m.marker_word(time), 0)] for link in links}


def run(tracks, items, enable=m.LINK_ENABLE_RESET, timing=None, tail=None, timeout=None):
    """Tracks first, then the items of each link, then a closing marker on every link."""
    chip = m.Chip(timing)
    if enable != m.LINK_ENABLE_RESET:
        chip.write_register(m.LINK_ENABLE, enable)
    if timeout is not None:
        chip.write_register(m.LINK_TIMEOUT, timeout)
    chip.run(40)
    chip.offer_tracks([(track, 0) for track in tracks])
    chip.run(40)
    streams = {link: list(words) for link, words in items.items()}
    if tail is not None:
        for link in range(m.LINKS):
            if (enable >> link) & 1:
                streams.setdefault(link, []).append(m.marker_word(tail))
    for link, words in streams.items():
        chip.offer_items(link, [(word, 0) for word in words])
    chip.settle()
    return chip


def photons(beats):
    result = []
    for _, data in beats[1:]:
        for half in (data & 0xFFFFFFFF, data >> 32):
            if half != m.EMPTY_PHOTON:
                result.append(half)
    return result


def header(beats):
    data = beats[0][1]
    return {"tag": data >> 48, "bar": (data >> 40) & 0xFF, "count": (data >> 32) & 0xFF,
            "overflow": (data >> 31) & 1, "late": (data >> 30) & 1, "start": data & m.TIME_MASK}


# TIME ARITHMETIC

def test_time_compares_wrap():
    assert m.before(10, 20)
    assert not m.before(20, 10)
    assert m.before(m.TIME_MODULO - 5, 3)
    assert not m.before(7, 7)
    assert m.in_window(0, m.TIME_MODULO - 100, 50)
    assert m.in_window(50, m.TIME_MODULO - 100, 50)
    assert not m.in_window(51, m.TIME_MODULO - 100, 50)
    assert m.center(m.TIME_MODULO - 100, 50) == m.TIME_MODULO - 25
    assert m.distance(3, m.TIME_MODULO - 2) == 5
    assert m.sequence_before(30, 3)
    assert not m.sequence_before(3, 30)


def test_center_rounds_down():
    assert m.center(1000, 1201) == 1100
    assert m.center(1000, 1200) == 1100


# MATCHING

def test_equal_distance_goes_to_first_released():
    first = m.Track(1, 1, 1000, 1200)
    second = m.Track(2, 1, 1100, 1300)
    hits = [m.hit_word(5, 1140), m.hit_word(6, 1150), m.hit_word(7, 1160)]
    chip = run([first, second], {0: hits}, tail=5000)
    lists = chip.lists()
    assert len(lists) == 2
    assert photons(lists[0]) == [m.hit_word(5, 1140), m.hit_word(6, 1150)]
    assert photons(lists[1]) == [m.hit_word(7, 1160)]


def test_nearest_window_function():
    windows = [(0, m.Track(1, 0, 1000, 1200)), (1, m.Track(2, 0, 1100, 1300))]
    assert m.nearest_window(1150, windows) == 0
    assert m.nearest_window(1151, windows) == 1
    assert m.nearest_window(999, windows) is None


def test_window_edges():
    track = m.Track(9, 2, 2000, 2100)
    hits = [m.hit_word(1, 1999), m.hit_word(2, 2000), m.hit_word(3, 2100), m.hit_word(4, 2101)]
    chip = run([track], {8: hits}, tail=4000)
    assert photons(chip.lists()[0]) == [m.hit_word(2, 2000), m.hit_word(3, 2100)]
    assert chip.counters["unassigned"] == [0, 2, 0, 0]
    assert chip.counters["assigned"] == [0, 2, 0, 0]


def test_item_at_end_does_not_close():
    track = m.Track(9, 2, 2000, 2100)
    chip = run([track], {link: [m.marker_word(2100)] for link in range(m.LINKS)})
    assert chip.lists() == []
    chip.offer_items(0, [(m.hit_word(1, 2100), 0)])
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(2101), 0)])
    chip.settle()
    assert photons(chip.lists()[0]) == [m.hit_word(1, 2100)]


def test_time_wrap_window():
    start = m.TIME_MODULO - 100
    track = m.Track(3, 4, start, 50)
    hits = [m.hit_word(1, start), m.hit_word(2, m.TIME_MODULO - 1), m.hit_word(3, 0), m.hit_word(4, 50),
            m.hit_word(5, 51)]
    chip = run([track], {16: hits}, tail=3000)
    assert photons(chip.lists()[0]) == hits[:4]
    assert header(chip.lists()[0])["start"] == start


def test_markers_close_and_are_not_stored():
    track = m.Track(1, 0, 500, 600)
    chip = run([track], {0: [m.marker_word(550), m.hit_word(1, 560)]}, tail=700)
    assert photons(chip.lists()[0]) == [m.hit_word(1, 560)]
    assert chip.counters["markers"] == [2, 1, 1, 1]
    assert chip.counters["lists_sent"] == 1
    assert chip.counters["photons_sent"] == 1


def test_merge_order_time_then_lower_link():
    track = m.Track(1, 0, 100, 900)
    items = {3: [m.hit_word(30, 400)], 1: [m.hit_word(10, 400)], 2: [m.hit_word(20, 300)]}
    chip = run([track], items, tail=1000)
    assert photons(chip.lists()[0]) == [m.hit_word(20, 300), m.hit_word(10, 400), m.hit_word(30, 400)]


# PACKING AND OVERFLOW

def test_packing_across_sectors():
    track = m.Track(0x1234, 0x56, 100, 900)
    items = {0: [m.hit_word(k, 200 + k) for k in range(3)], 16: [m.hit_word(9, 300), m.hit_word(8, 301)]}
    chip = run([track], items, tail=1000)
    beats = chip.lists()[0]
    assert [last for last, _ in beats] == [False, False, False, True]
    assert beats[0][1] == (0x1234 << 48) | (0x56 << 40) | (5 << 32) | 100
    assert beats[1][1] == (m.hit_word(1, 201) << 32) | m.hit_word(0, 200)
    assert beats[2][1] == (m.hit_word(9, 300) << 32) | m.hit_word(2, 202)
    assert beats[3][1] == (m.EMPTY_PHOTON << 32) | m.hit_word(8, 301)


def test_empty_list_is_header_only():
    chip = run([m.Track(7, 7, 100, 200)], {}, tail=1000)
    assert chip.lists()[0] == [(True, (7 << 48) | (7 << 40) | 100)]


def test_overflow_at_33_photons():
    track = m.Track(1, 0, 0, 5000)
    hits = [m.hit_word(k, 100 + k) for k in range(33)]
    chip = run([track], {8: hits, 24: hits[:32]}, tail=6000)
    beats = chip.lists()[0]
    assert header(beats)["count"] == 64
    assert header(beats)["overflow"] == 1
    assert photons(beats) == hits[:32] + hits[:32]
    assert chip.counters["overflow"] == [0, 1, 0, 0]
    assert chip.counters["assigned"] == [0, 32, 0, 32]


def test_full_list_of_128():
    track = m.Track(1, 0, 0, 5000)
    hits = [m.hit_word(k, 100 + k) for k in range(32)]
    chip = run([track], {0: hits, 8: hits, 16: hits, 24: hits}, tail=6000)
    beats = chip.lists()[0]
    assert header(beats)["count"] == 128
    assert header(beats)["overflow"] == 0
    assert len(beats) == 65


# RELEASE, LATE AND RETIRED TRACKS

def test_late_and_retired_tracks():
    chip = run([], {link: [m.marker_word(50000)] for link in range(m.LINKS)})
    chip.offer_tracks([(m.Track(1, 0, 10000, 20000), 0), (m.Track(2, 0, 45000, 60000), 0)])
    chip.run(20)
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.hit_word(link, 55000), 0), (m.marker_word(61000), 0)])
    chip.settle()
    retired, late = chip.lists()
    assert retired == [(True, (1 << 48) | (1 << 30) | 10000)]
    assert header(late)["late"] == 1
    assert header(late)["count"] == 32
    assert chip.counters["tracks_late"] == 2
    assert chip.counters["tracks_opened"] == 1


def test_no_late_flag_without_a_front():
    chip = m.Chip()
    chip.run(40)
    chip.offer_tracks([(m.Track(1, 0, 700000, 700500), 0), (m.Track(2, 0, 300000, 300400), 0)])
    chip.run(10)
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.hit_word(1, 700100), 0), (m.marker_word(700600), 0)])
    chip.settle()
    first = chip.lists()[0]
    assert header(first)["late"] == 0
    assert header(first)["count"] == 32
    assert chip.counters["tracks_late"] == 0


def test_far_ahead_track_waits():
    chip = run([m.Track(1, 0, 100, 200)], {}, tail=1000)
    chip.offer_tracks([(m.Track(2, 0, 1000 + m.AHEAD_LIMIT + 10, 1000 + m.AHEAD_LIMIT + 20), 0)])
    chip.run(50)
    assert chip.register_value(m.TRACK_LEVEL) == 1
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(20000), 0)])
    chip.settle()
    assert chip.register_value(m.TRACK_LEVEL) == 0
    assert chip.counters["tracks_late"] == 0


def test_window_behind_sector_front_closes_at_once():
    # a full table: B ends at 10,000, the others (A) at 30,000; W and N wait for an entry
    fill = m.OPEN_WINDOWS - 1
    b_track = m.Track(100, 0, 5000, 10000)
    a_tracks = [m.Track(200 + k, 0, 8000, 30000) for k in range(fill)]
    w_track = m.Track(300, 0, 15000, 18000)
    n_track = m.Track(400, 0, 20000, 26000)
    items = {}
    for link in range(m.LINKS):
        if link < m.LINKS_PER_SECTOR:
            times = [9000, 32000, 33000]
        else:
            times = [9000, 12000, 19000, 24000]
        items[link] = [m.hit_word(link, time) if link % 8 == 1 else m.marker_word(time) for time in times]
    chip = run([b_track] + a_tracks + [w_track, n_track], items)
    assert len(chip.lists()) == 1
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(40000), 0)])
    chip.settle()
    lists = chip.lists()
    assert [header(beats)["tag"] for beats in lists] == [100] + list(range(200, 200 + fill)) + [300, 400]
    w_list = lists[fill + 1]
    n_list = lists[fill + 2]
    assert header(w_list)["late"] == 0 and header(w_list)["count"] == 0
    assert header(n_list)["late"] == 0
    assert photons(n_list) == [m.hit_word(9, 24000), m.hit_word(17, 24000), m.hit_word(25, 24000)]
    assert chip.counters["tracks_late"] == 0


# LINK STATES

def test_disabled_link_drops_and_idle_sector_closes_windows():
    enable = 0x00FFFFFF
    track = m.Track(1, 0, 100, 900)
    items = {0: [m.hit_word(1, 200)], 24: [m.hit_word(2, 300)], 31: [m.hit_word(3, 400)]}
    chip = run([track], items, enable=enable, tail=1000)
    assert photons(chip.lists()[0]) == [m.hit_word(1, 200)]
    assert chip.counters["dropped"] == [0, 0, 0, 2]
    assert chip.counters["link_hits"][24] == 1
    assert chip.counters["link_hits"][31] == 1


def test_items_buffered_before_disable_are_merged():
    chip = run([m.Track(1, 0, 4000, 6000)], {})
    chip.offer_items(3, [(m.hit_word(1, 5000), 0), (m.hit_word(2, 5010), 0)])
    chip.settle()
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET & ~(1 << 3))
    chip.run(60)
    chip.offer_items(3, [(m.hit_word(3, 5020), 0)])
    for link in range(m.LINKS):
        if link != 3:
            chip.offer_items(link, [(m.marker_word(7000), 0)])
    chip.settle()
    assert photons(chip.lists()[0]) == [m.hit_word(1, 5000), m.hit_word(2, 5010)]
    assert chip.counters["dropped"][0] == 1


def test_waiting_link_drops_older_items_then_resumes():
    chip = run([m.Track(1, 0, 20000, 30000)], {link: [m.marker_word(10000)] for link in range(m.LINKS)})
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET & ~(1 << 5))
    chip.run(60)
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET)
    chip.run(60)
    assert chip.links[5].state == "waiting"
    chip.offer_items(5, [(m.hit_word(1, 9000), 0), (m.hit_word(2, 21000), 0), (m.hit_word(3, 22000), 0)])
    chip.run(20)
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(31000), 0)])
    chip.settle()
    assert photons(chip.lists()[0]) == [m.hit_word(2, 21000), m.hit_word(3, 22000)]
    assert chip.counters["dropped"][0] == 1


def test_empty_live_link_holds_the_merge():
    chip = run([m.Track(1, 0, 20000, 20400)], {link: [m.marker_word(19000)] for link in range(m.LINKS)})
    for link in range(m.LINKS):
        if link != 6:
            chip.offer_items(link, [(m.marker_word(20500), 0)])
    chip.settle()
    assert chip.lists() == []
    chip.offer_items(6, [(m.hit_word(1, 20100), 0), (m.marker_word(20500), 0)])
    chip.settle()
    assert photons(chip.lists()[0]) == [m.hit_word(1, 20100)]
    assert chip.counters["dropped"][0] == 0


def test_resumed_link_holds_the_merge():
    chip = run([m.Track(1, 0, 20000, 20400)], {link: [m.marker_word(19000)] for link in range(m.LINKS)})
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET & ~(1 << 9))
    chip.run(60)
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET)
    chip.run(60)
    chip.offer_items(9, [(m.marker_word(19000), 0)])
    chip.run(20)
    assert chip.links[9].state == "live"
    for link in range(m.LINKS):
        later = [(m.hit_word(2, 20100), 40)] if link == 9 else []
        chip.offer_items(link, later + [(m.marker_word(20500), 0)])
    chip.settle()
    assert photons(chip.lists()[0]) == [m.hit_word(2, 20100)]


def test_idle_sector_merge_front_follows_global_front():
    chip = run([m.Track(1, 0, 20000, 30000)], {link: [m.marker_word(10000)] for link in range(m.LINKS)})
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET & ~0x0000FF00)
    chip.run(60)
    for link in range(m.LINKS):
        if not 8 <= link < 16:
            chip.offer_items(link, [(m.marker_word(15000), 0)])
    chip.settle()
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET)
    chip.run(60)
    chip.offer_items(9, [(m.hit_word(1, 12000), 0), (m.hit_word(2, 21000), 0)])
    chip.run(10)
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(31000), 0)])
    chip.settle()
    assert photons(chip.lists()[0]) == [m.hit_word(2, 21000)]
    assert chip.counters["dropped"][1] == 1


def test_silent_link():
    chip = run([m.Track(1, 0, 20000, 30000)], {link: [m.marker_word(10000)] for link in range(m.LINKS)},
               timeout=50)
    chip.run(600)
    assert chip.silent == 0xFFFFFFFF
    chip.write_register(m.CONTROL, 2)
    chip.run(30)
    assert chip.silent == 0
    assert chip.register_value(m.LINK_SILENT) == 0
    chip.offer_items(2, [(m.hit_word(1, 9000), 0), (m.hit_word(2, 21000), 0)])
    chip.run(10)
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(31000), 0)])
    chip.settle()
    assert photons(chip.lists()[0]) == [m.hit_word(2, 21000)]
    assert chip.counters["dropped"][0] == 1



def waiting_link(chip, link):
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET & ~(1 << link))
    chip.run(60)
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET)
    chip.run(60)
    assert chip.links[link].state == "waiting"


def test_waiting_link_drops_an_item_older_than_one_in_the_merge():
    # link 7 is live and empty, so the later hits of links 1 to 6 stay in the merge, unmerged
    chip = run([m.Track(1, 0, 10000, 11000)], {link: [m.marker_word(10000)] for link in range(m.LINKS)})
    waiting_link(chip, 0)
    for link in range(1, 7):
        chip.offer_items(link, [(m.hit_word(link, 10500), 0)])
    chip.run(20)
    assert chip.counters["markers"][0] == 8
    assert chip.sectors[0].merge_front == 10500
    chip.offer_items(0, [(m.hit_word(9, 10200), 0)])
    chip.run(20)
    assert chip.counters["dropped"][0] == 1
    assert chip.links[0].state == "waiting"
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(12000), 0)])
    chip.settle()
    assert photons(chip.lists()[0]) == [m.hit_word(link, 10500) for link in range(1, 7)]


def test_silent_link_drops_an_item_older_than_one_in_the_merge():
    chip = run([m.Track(1, 0, 20000, 30000)], {link: [m.marker_word(10000)] for link in range(m.LINKS)})
    chip.write_register(m.LINK_TIMEOUT, 50)
    chip.run(40)
    for link in range(1, m.LINKS):
        chip.offer_items(link, [(m.marker_word(10100 + 10 * k), 20) for k in range(10)])
    chip.run_until(lambda: chip.silent & 1, 400, "link 0 silent")
    chip.write_register(m.LINK_TIMEOUT, 4000)
    chip.settle()
    for link in range(1, 7):
        chip.offer_items(link, [(m.hit_word(link, 21000), 0)])
    chip.run(20)
    chip.offer_items(0, [(m.hit_word(9, 20500), 0)])
    chip.run(20)
    assert chip.counters["dropped"][0] == 1
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(31000), 0)])
    chip.settle()
    assert photons(chip.lists()[0]) == [m.hit_word(link, 21000) for link in range(1, 7)]


def test_waiting_link_merged_before_any_item():
    chip = m.Chip()
    chip.run(40)
    waiting_link(chip, 2)
    assert chip.sectors[0].merge_front is None
    chip.offer_tracks([(m.Track(1, 0, 400, 900), 0)])
    chip.run(40)
    chip.offer_items(2, [(m.hit_word(5, 500), 0)])
    chip.run(10)
    assert chip.links[2].state == "live"
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(1000), 0)])
    chip.settle()
    assert photons(chip.lists()[0]) == [m.hit_word(5, 500)]
    assert chip.counters["dropped"] == [0] * m.SECTORS


# PAUSES WITH NO LIVE SECTOR

def send_round(chip, tag, time):
    """Markers at time + 10 and time + 11, a track from time + 100 to time + 300, then a hit of every link inside it
    and markers past its end."""
    for offset in (10, 11):
        for link in range(m.LINKS):
            chip.offer_items(link, [(m.marker_word(time + offset), 0)])
        chip.run(10)
    chip.offer_tracks([(m.Track(tag, 0, m.wrap(time + 100), m.wrap(time + 300)), 0)])
    chip.run(40)
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.hit_word(link, time + 200 + link % 8), 0), (m.marker_word(time + 400), 0),
                                (m.marker_word(time + 401), 0)])
    chip.settle()


def disable_every_link(chip):
    chip.write_register(m.LINK_ENABLE, 0)
    chip.run(340)
    assert all(chip.sector_idle(sector) for sector in chip.sectors)


@pytest.mark.parametrize("pause", [200_000, 400_000, 600_000, 900_000])
def test_links_merged_after_a_pause_with_no_live_sector(pause):
    chip = m.Chip()
    chip.run(40)
    send_round(chip, 1, 1000)
    disable_every_link(chip)
    steps = pause // 100_000
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(1401 + 100_000 * k), 199) for k in range(1, steps + 1)])
    chip.settle()
    assert chip.counters["dropped"] == [8 * steps] * m.SECTORS
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET)
    chip.run(40)
    send_round(chip, 2, 1501 + pause)
    assert chip.counters["dropped"] == [8 * steps] * m.SECTORS
    lists = chip.lists()
    assert [header(beats)["count"] for beats in lists] == [m.LINKS, m.LINKS]
    assert [header(beats)["late"] for beats in lists] == [0, 0]


def test_lists_after_a_pause_with_no_live_sector_are_not_late():
    chip = run([m.Track(1, 0, 1100, 1300)], {link: [m.marker_word(1050), m.hit_word(link, 1200 + link),
                                                    m.marker_word(1301)] for link in range(m.LINKS)})
    assert header(chip.lists()[0])["count"] == m.LINKS
    disable_every_link(chip)
    for k in range(1, 7):
        start = m.wrap(1400 + 150_000 * k + 97 * k)
        chip.offer_tracks([(m.Track(1 + k, 0, start, m.wrap(start + 7 * k)), 0)])
        chip.settle()
    lists = chip.lists()
    assert [header(beats)["tag"] for beats in lists] == list(range(1, 8))
    assert [header(beats)["count"] for beats in lists[1:]] == [0] * 6
    assert [header(beats)["late"] for beats in lists] == [0] * 7
    assert chip.counters["tracks_late"] == 0


def test_open_window_keeps_the_merge_front_while_no_sector_is_live():
    # as test_silent_link with every link disabled: W stays open, so an older hit of a link that comes back drops
    chip = run([m.Track(1, 0, 20000, 30000)], {link: [m.marker_word(10000)] for link in range(m.LINKS)})
    disable_every_link(chip)
    assert [sector.merge_front for sector in chip.sectors] == [10000] * m.SECTORS
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET)
    chip.run(40)
    chip.offer_items(2, [(m.hit_word(1, 9000), 0), (m.hit_word(2, 21000), 0)])
    chip.run(10)
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(31000), 0)])
    chip.settle()
    assert photons(chip.lists()[0]) == [m.hit_word(2, 21000)]
    assert chip.counters["dropped"] == [1, 0, 0, 0]


def test_waiting_head_keeps_the_last_hit_while_no_sector_is_live():
    # sector 0 passes 2100 while twelve open windows end after it and H waits for an entry; the hit outlasts a
    # pause with every link disabled, since H still waits, and H opens late once markers at 9001 close the table
    tracks = [m.Track(1 + k, 0, 1000 + k, 9000) for k in range(m.OPEN_WINDOWS)] + [m.Track(20, 0, 2000, 2500)]
    chip = run([], {link: [m.marker_word(1500)] for link in range(8, m.LINKS)})
    chip.offer_tracks([(track, 0) for track in tracks])
    chip.run(40)
    chip.offer_items(0, [(m.hit_word(0, 2100), 0)])
    for link in range(1, 8):
        chip.offer_items(link, [(m.marker_word(2100), 0)])
    chip.run(200)
    assert chip.register_value(m.TRACK_LEVEL) == 1

    disable_every_link(chip)
    assert chip.sectors[0].last_hit == 2100
    assert chip.register_value(m.TRACK_LEVEL) == 1
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET)
    chip.run(40)
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(9001), 0)])
    chip.settle()
    lists = chip.lists()
    assert [header(beats)["tag"] for beats in lists] == list(range(1, m.OPEN_WINDOWS + 1)) + [20]
    assert header(lists[-1])["count"] == 0
    assert header(lists[-1])["late"] == 1
    assert chip.counters["tracks_late"] == 1


def step_markers(chip, start, end, step=100_000):
    """Markers on every link from start to end, about step LSB apart and 200 cycles apart."""
    count = max(1, round((end - start) / step))
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(start + (end - start) * k // count), 199) for k in range(1, count + 1)])
    chip.settle()


def window_ahead_of_a_pause(lead, pause):
    """List 1 at 1000, window 2 opened lead ahead of the links at 1403 and kept open while every link is disabled
    and steps pause on, then list 3 at 1503 + pause."""
    chip = m.Chip()
    chip.run(40)
    send_round(chip, 1, 1000)
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(1402), 0)])
    chip.run(20)
    chip.offer_tracks([(m.Track(2, 0, m.wrap(1403 + lead), m.wrap(1503 + lead)), 0)])
    chip.run(100)
    assert chip.counters["tracks_opened"] == 2
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(1403), 0)])
    chip.run(20)
    disable_every_link(chip)
    assert [sector.merge_front for sector in chip.sectors] == [1403] * m.SECTORS
    assert not any(chip.released[1].closed)

    step_markers(chip, 1403, 1403 + pause)
    dropped = list(chip.counters["dropped"])
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET)
    chip.run(40)
    send_round(chip, 3, 1503 + pause)
    assert chip.counters["dropped"] == dropped
    return chip


@pytest.mark.parametrize("lead, pause", [(234_211, 334_211), (234_211, 568_163), (17_801, 525_291)])
def test_window_ahead_of_a_long_pause_keeps_its_links(lead, pause):
    # C opens lead ahead of the links at 1403 and stays open while they step pause on, disabled; past 2^19 the
    # items after the pause look older than the kept merge front at 1403, though not older than C's end
    chip = window_ahead_of_a_pause(lead, pause)
    lists = chip.lists()
    assert [header(beats)["tag"] for beats in lists] == [1, 2, 3]
    assert [header(beats)["count"] for beats in lists] == [m.LINKS, 0, m.LINKS]
    assert [header(beats)["late"] for beats in lists] == [0, 0, 0]


@pytest.mark.parametrize("lead, pause, position", [(234_211, 568_163, 6), (17_801, 525_291, 1)])
def test_link_rejoins_past_a_front_moved_on_by_a_long_pause(lead, pause, position):
    # The items after the pause moved the front on although they compared as older than it. Once C is closed
    # there is no anchor, and a front left at 1403 would drop every item of the rejoining link.
    chip = window_ahead_of_a_pause(lead, pause)
    time = 1904 + pause
    assert [sector.merge_front for sector in chip.sectors] == [m.wrap(time)] * m.SECTORS
    assert not any(sector.table for sector in chip.sectors)

    chosen = [m.LINKS_PER_SECTOR * sector + position for sector in range(m.SECTORS)]
    mask = sum(1 << link for link in chosen)
    dropped = list(chip.counters["dropped"])
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET & ~mask)
    chip.run(60)
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET)
    chip.run(60)
    assert [chip.links[link].state for link in chosen] == ["waiting"] * m.SECTORS
    for link in chosen:
        chip.offer_items(link, [(m.marker_word(time + 1000), 0)])
    chip.run(20)
    assert [chip.links[link].state for link in chosen] == ["live"] * m.SECTORS
    send_round(chip, 4, time + 1000)
    assert chip.counters["dropped"] == dropped
    last = chip.lists()[-1]
    assert header(last)["tag"] == 4
    assert header(last)["count"] == m.LINKS
    assert header(last)["late"] == 0


def test_long_window_anchors_items_just_past_its_end():
    # C runs from 200,000 to 2^19 - 500 past the kept front at 1403, and bit 10 of its end is clear. The items after
    # the pause lie over 2^19 past that front and under 1,024 past C's end, so an anchor later than the end drops them.
    front = 1403
    end = front + m.HALF_RANGE - 500
    assert not end & 0x400
    chip = m.Chip()
    chip.span_checked = True
    chip.run(40)
    send_round(chip, 1, 1000)
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(front - 1), 0)])
    chip.run(20)
    chip.offer_tracks([(m.Track(2, 0, front + 200_000, end), 0)])
    chip.run(100)
    assert chip.counters["tracks_opened"] == 2
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(front), 0)])
    chip.run(20)
    disable_every_link(chip)
    assert [sector.merge_front for sector in chip.sectors] == [front] * m.SECTORS
    assert not any(chip.released[1].closed)

    step_markers(chip, front, front + m.HALF_RANGE)
    dropped = list(chip.counters["dropped"])
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET)
    chip.run(40)
    send_round(chip, 3, end + 590)
    assert chip.counters["dropped"] == dropped
    lists = chip.lists()
    assert [header(beats)["tag"] for beats in lists] == [1, 2, 3]
    assert [header(beats)["count"] for beats in lists] == [m.LINKS, 0, m.LINKS]
    assert [header(beats)["late"] for beats in lists] == [0, 0, 0]


def test_long_window_alone_in_a_high_entry_anchors_items_past_its_end():
    # eight windows within 500 of the kept front take entries 0 to 7 and close before the pause, so C holds entry 8
    # alone while the links are stopped, and the items after it still merge against C's end
    front = 3451
    end = front + m.HALF_RANGE - 500
    assert not end & 0x400
    chip = m.Chip()
    chip.span_checked = True
    chip.run(40)
    send_round(chip, 1, 1000)
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(front - 490), 0)])
    chip.run(200)
    shorts = [m.Track(3 + k, 0, front - 480 + 60 * k, front - 440 + 60 * k) for k in range(8)]
    chip.offer_tracks([(short, 0) for short in shorts] + [(m.Track(2, 0, front + 200_000, end), 0)])
    chip.run(100)
    assert [window.entry for window in chip.released] == [0] + list(range(9))
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.hit_word(link, short.start + 10 + link % 8), 0) for short in shorts]
                         + [(m.marker_word(front - 1), 0), (m.marker_word(front), 0)])
    chip.run(60)
    disable_every_link(chip)
    assert [[window.track.tag for window in sector.table] for sector in chip.sectors] == [[2]] * m.SECTORS
    assert [window.entry_freed for window in chip.released] == [True] * 9 + [False]

    step_markers(chip, front, front + m.HALF_RANGE)
    dropped = list(chip.counters["dropped"])
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET)
    chip.run(40)
    send_round(chip, 11, end + 590)
    assert chip.counters["dropped"] == dropped
    lists = chip.lists()
    assert [header(beats)["tag"] for beats in lists] == [1] + list(range(3, 11)) + [2, 11]
    assert [header(beats)["count"] for beats in lists] == [m.LINKS] * 9 + [0, m.LINKS]
    assert [header(beats)["late"] for beats in lists] == [0] * 11


def test_waiting_head_after_the_last_hit_forgets_it_while_no_sector_is_live():
    # every sector passes hits up to 1007 in no window, then H from 4000 waits behind twelve windows from 2000 on;
    # T, sent behind H once the disabled links have stepped 2^19 past the hits, must not take them for later
    back = 1010 + m.HALF_RANGE
    tracks = [m.Track(1 + k, 0, 2000 + k, 3000) for k in range(m.OPEN_WINDOWS)] + [m.Track(20, 0, 4000, 4500)]
    chip = run(tracks, {link: [m.hit_word(link, 1000 + link % 8), m.marker_word(1500)] for link in range(m.LINKS)})
    assert chip.register_value(m.TRACK_LEVEL) == 1
    assert [sector.last_hit for sector in chip.sectors] == [1007] * m.SECTORS

    disable_every_link(chip)
    assert [sector.last_hit for sector in chip.sectors] == [None] * m.SECTORS
    step_markers(chip, 1500, back)
    chip.offer_tracks([(m.Track(30, 0, m.wrap(back + 90), m.wrap(back + 290)), 0)])
    chip.run(40)
    assert chip.register_value(m.TRACK_LEVEL) == 2
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET)
    chip.run(40)
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(back), 0)])
    chip.run(200)
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.hit_word(link, back + 190 + link % 8), 0), (m.marker_word(back + 400), 0)])
    chip.settle()
    lists = chip.lists()
    assert [header(beats)["tag"] for beats in lists] == list(range(1, m.OPEN_WINDOWS + 1)) + [20, 30]
    assert [header(beats)["count"] for beats in lists[-2:]] == [0, m.LINKS]
    assert [header(beats)["late"] for beats in lists] == [0] * (m.OPEN_WINDOWS + 2)
    assert chip.counters["tracks_late"] == 0


# TIME GATE

def test_far_head_holds_every_sector_but_the_global_front():
    far = 10000 + m.AHEAD_LIMIT
    chip = m.Chip()
    chip.write_register(m.LINK_ENABLE, 0x0000FFFF)
    chip.run(40)
    for link in range(16):
        chip.offer_items(link, [(m.marker_word(10000 if link < 8 else far + 1000), 0)])
    chip.settle()
    start = far + 1500
    chip.offer_tracks([(m.Track(1, 0, start, start + 400), 0)])
    chip.run(40)
    for link in range(8, 16):
        chip.offer_items(link, [(m.hit_word(link, start + 100), 0), (m.marker_word(start + 600), 0)])
    for link in range(8):
        chip.offer_items(link, [(m.marker_word(10500), 0)])
    chip.run(100)
    assert chip.register_value(m.TRACK_LEVEL) == 1
    assert chip.counters["markers"] == [9, 8, 0, 0]
    assert chip.counters["unassigned"][1] == 0
    for link in range(8):
        chip.offer_items(link, [(m.marker_word(12000), 0), (m.marker_word(start + 700), 0)])
    chip.settle()
    beats = chip.lists()[0]
    assert header(beats)["late"] == 0
    assert photons(beats) == [m.hit_word(link, start + 100) for link in range(8, 16)]
    assert chip.counters["unassigned"] == [0] * m.SECTORS


def test_idle_sector_closes_on_the_global_front():
    chip = run([], {link: [m.marker_word(1000)] for link in range(m.LINKS)})
    chip.write_register(m.LINK_ENABLE, 0xFFFF00FF)
    chip.run(60)
    tracks = [m.Track(j, 0, 3000 + 300 * j, 3200 + 300 * j) for j in range(6)]
    chip.offer_tracks([(track, 0) for track in tracks])
    chip.run(60)
    assert chip.counters["tracks_opened"] == 6
    assert all(not window.closed[1] for window in chip.released)
    chip.write_register(m.LINK_ENABLE, m.LINK_ENABLE_RESET)
    chip.run(60)
    for link in range(8, 16):
        chip.offer_items(link, [(m.marker_word(1010), 0)])
    chip.run(20)
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.hit_word(link, 3100 + 300 * j + link), 0) for j in range(6)]
                         + [(m.marker_word(6000), 0)])
    chip.settle()
    assert [len(photons(beats)) for beats in chip.lists()] == [32] * 6
    assert chip.counters["unassigned"] == [0] * m.SECTORS


def test_idle_sector_without_global_front_closes_at_once():
    chip = m.Chip()
    chip.write_register(m.LINK_ENABLE, 0)
    chip.run(40)
    chip.offer_tracks([(m.Track(1, 0, 3000, 3200), 0)])
    chip.run(40)
    assert chip.lists() == [[(True, (1 << 48) | 3000)]]


def test_held_item_closes_windows_before_it():
    # B ends first and the rest of the table at 5000; the head H waits for B's entry
    fill = m.OPEN_WINDOWS - 1
    b_track = m.Track(1, 0, 1000, 2000)
    a_tracks = [m.Track(2 + k, 0, 1000, 5000) for k in range(fill)]
    head = m.Track(20, 0, 3000, 3500)
    chip = run([b_track] + a_tracks + [head], {})
    for link in range(8):
        chip.offer_items(link, [(m.marker_word(2500), 0), (m.marker_word(6000), 0)])
    chip.run(40)
    sector = chip.sectors[0]
    assert sector.front == 2500
    assert sector.table == []
    assert all(window.closed[0] and not window.closed[1] for window in chip.released)
    assert chip.counters["markers"][0] == 8
    for link in range(8, m.LINKS):
        chip.offer_items(link, [(m.marker_word(2500), 0), (m.marker_word(6000), 0)])
    chip.settle()
    assert [header(beats)["tag"] for beats in chip.lists()] == list(range(1, 2 + fill)) + [20]
    assert chip.counters["tracks_late"] == 0


@pytest.mark.parametrize("seed", [0, 1, 2, 3])
def test_last_closer_waits_for_the_head_window(seed):
    # the sectors that free B's entry last, each with one hit at 12,000, pass their 16,000 hits only once W is
    # in their table
    timing = m.Timing(release_latency=3, close_latency=4, front_latency=2) if seed == 0 else m.Timing.variant(seed)
    fill = m.OPEN_WINDOWS - 1
    b_track = m.Track(100, 0, 5000, 10000)
    a_tracks = [m.Track(200 + k, 0, 8000 + k, 30000) for k in range(fill)]
    w_track = m.Track(300, 0, 15000, 18000)
    n_track = m.Track(400, 0, 20000, 26000)
    chip = m.Chip(timing)
    chip.run(40)
    chip.offer_tracks([(track, 0) for track in [b_track] + a_tracks + [w_track, n_track]])
    chip.run(40)
    for link in range(m.LINKS):
        if link < 8:
            times, gap = [9000, 32000, 33000], 0
        elif link % 8 == 1:
            times, gap = [9000, 12000, 16000, 19000, 24000], 80
        else:
            times, gap = [9000, 16000, 19000, 24000], 80
        chip.offer_items(link, [(m.hit_word(link, time + link), gap if index == 0 else 0)
                                for index, time in enumerate(times)])
    chip.settle()
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(40000), 0)])
    chip.settle()
    lists = chip.lists()
    assert [header(beats)["tag"] for beats in lists] == [100] + list(range(200, 200 + fill)) + [300, 400]
    assert photons(lists[fill + 1]) == [m.hit_word(link, 16000 + link) for link in range(8, m.LINKS)]
    assert photons(lists[fill + 2]) == [m.hit_word(link, 24000 + link) for link in range(8, m.LINKS)]
    assert chip.counters["tracks_late"] == 0



@pytest.mark.parametrize("seed", [0, 1, 2])
def test_item_that_closes_the_awaited_entry_waits_for_the_head(seed):
    # sectors 1 to 3 close B at 2500 and sector 0 is quiet at 1000; the rest of the table ends at 5000, so
    # sector 0's hit at 3100 first closes B as the closing front and then goes to W, the head that waited
    timing = None if seed == 0 else m.Timing.variant(seed)
    fill = m.OPEN_WINDOWS - 1
    b_track = m.Track(1, 0, 1500, 2000)
    a_tracks = [m.Track(2 + k, 0, 4000, 5000) for k in range(fill)]
    w_track = m.Track(20, 0, 3000, 3500)
    starts = {link: [m.marker_word(1000), m.marker_word(3300)] for link in range(1, m.LINKS)}
    starts[0] = [m.marker_word(1001)]
    chip = run([], starts, timing=timing)
    chip.offer_tracks([(track, 0) for track in [b_track] + a_tracks + [w_track]])
    chip.run(100)
    for link in range(8, m.LINKS):
        chip.offer_items(link, [(m.marker_word(2500), 0)])
    chip.run(200)
    assert chip.register_value(m.TRACK_LEVEL) == 1
    assert [window.seen_closed for window in chip.released[:1]] == [[False, True, True, True]]
    assert chip.counters["markers"][0] == 8
    chip.offer_items(0, [(m.hit_word(0, 3100), 0), (m.hit_word(0, 3200), 0)])
    chip.settle()
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(6000), 0)])
    chip.settle()
    lists = chip.lists()
    assert [header(beats)["tag"] for beats in lists] == list(range(1, 2 + fill)) + [20]
    assert photons(lists[-1]) == [m.hit_word(0, 3100), m.hit_word(0, 3200)]
    assert header(lists[-1])["late"] == 0
    assert chip.counters["unassigned"] == [0] * m.SECTORS


def test_closing_front_is_the_earliest_live_closing_front():
    chip = m.Chip()
    chip.top_fronts = [(1000, True, True, 1800, True), (1500, True, True, 1600, True),
                       (900, True, False, 900, True), (0, False, False, 0, False)]
    assert chip.global_front() == 1000
    assert chip.closing_front() == 1600
    chip.top_fronts[1] = (1500, True, True, 1500, False)
    assert chip.closing_front() is None
    assert chip.global_front() == 1000
    chip.top_fronts = [(1000, True, False, 1800, True)] + [(0, False, False, 0, False)] * 3
    assert chip.closing_front() is None


@pytest.mark.parametrize("seed", [0, 1, 2])
def test_idle_sectors_close_on_a_held_item(seed):
    # only sector 0 is live, quiet at 1001 with the table full; its hit at 3100 closes B as the held closing front,
    # and the idle sectors close B on that front, so W opens on time and takes both hits
    timing = None if seed == 0 else m.Timing.variant(seed)
    fill = m.OPEN_WINDOWS - 1
    b_track = m.Track(1, 0, 1500, 2000)
    a_tracks = [m.Track(2 + k, 0, 4000, 5000) for k in range(fill)]
    w_track = m.Track(20, 0, 3000, 3500)
    starts = {link: [m.marker_word(1000), m.marker_word(3300)] for link in range(1, 8)}
    starts[0] = [m.marker_word(1001)]
    chip = run([], starts, enable=0x000000FF, timing=timing)
    chip.offer_tracks([(track, 0) for track in [b_track] + a_tracks + [w_track]])
    chip.run(200)
    assert chip.register_value(m.TRACK_LEVEL) == 1
    assert chip.released[0].seen_closed == [False] * m.SECTORS
    assert chip.closing_front() == 1001
    chip.offer_items(0, [(m.hit_word(0, 3100), 0), (m.hit_word(0, 3200), 0)])
    chip.run(200)
    assert chip.released[0].entry_freed
    assert chip.global_front() == 3200
    for link in range(8):
        chip.offer_items(link, [(m.marker_word(6000), 0)])
    chip.settle()
    lists = chip.lists()
    assert [header(beats)["tag"] for beats in lists] == list(range(1, 2 + fill)) + [20]
    assert photons(lists[-1]) == [m.hit_word(0, 3100), m.hit_word(0, 3200)]
    assert header(lists[-1])["late"] == 0
    assert chip.counters["unassigned"] == [0] * m.SECTORS
    assert chip.counters["tracks_late"] == 0


def full_table_chip(timing=None):
    # A ends at 2200 and the rest of the table at 9000, so the head H waits for A's entry; sectors 1 to 3 stand
    # at 1500, which keeps the global front behind H's start
    fill = m.OPEN_WINDOWS - 1
    tracks = [m.Track(1, 0, 1000, 2200)] + [m.Track(2 + k, 0, 1001 + k, 9000) for k in range(fill)] \
        + [m.Track(20, 0, 2000, 2500)]
    chip = run([], {link: [m.marker_word(1500)] for link in range(8, m.LINKS)}, timing=timing)
    chip.offer_tracks([(track, 0) for track in tracks])
    chip.run(40)
    return chip


@pytest.mark.parametrize("seed", [0, 1, 2])
@pytest.mark.parametrize("kind", ["hit", "marker"])
def test_hit_passed_before_the_head_window_makes_it_late(kind, seed):
    # sector 0 passes 2100 while the twelve open windows all end after it; its items at 2300 then close A as the
    # held closing front, and so do those of sectors 1 to 3, and H opens with the global front at 1500
    chip = full_table_chip(None if seed == 0 else m.Timing.variant(seed))
    first = m.hit_word(0, 2100) if kind == "hit" else m.marker_word(2100)
    chip.offer_items(0, [(first, 0), (m.hit_word(0, 2300), 0)])
    for link in range(1, 8):
        chip.offer_items(link, [(m.marker_word(2100), 0), (m.marker_word(2300), 0)])
    chip.run(200)
    assert chip.register_value(m.TRACK_LEVEL) == 1
    assert chip.released[0].photons[0] == ([first] if kind == "hit" else [])
    for link in range(8, m.LINKS):
        chip.offer_items(link, [(m.hit_word(link, 2300 + link), 0)])
    chip.settle()
    assert chip.register_value(m.TRACK_LEVEL) == 0
    assert chip.counters["tracks_late"] == 0
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(9500), 0)])
    chip.settle()
    lists = chip.lists()
    assert [header(beats)["tag"] for beats in lists] == list(range(1, m.OPEN_WINDOWS + 1)) + [20]
    assert photons(lists[-1]) == [m.hit_word(0, 2300)] + [m.hit_word(link, 2300 + link) for link in range(8, m.LINKS)]
    assert header(lists[-1])["late"] == int(kind == "hit")
    assert header(lists[0])["late"] == 0
    assert chip.counters["tracks_late"] == int(kind == "hit")


@pytest.mark.parametrize("seed", [0, 1])
@pytest.mark.parametrize("how", ["disabled", "silent"])
def test_idle_sector_keeps_its_last_hit(how, seed):
    # as above, but sector 0 falls idle after its hit at 2100 and closes A as an idle sector on the closing front
    chip = full_table_chip(None if seed == 0 else m.Timing.variant(seed))
    chip.offer_items(0, [(m.hit_word(0, 2100), 0)])
    for link in range(1, 8):
        chip.offer_items(link, [(m.marker_word(2100), 0)])
    chip.run(200)
    assert chip.released[0].photons[0] == [m.hit_word(0, 2100)]

    # the links of sector 0 time out one after another, each releasing the next one's item, while the other
    # links send a marker every 32 cycles to stay live
    if how == "disabled":
        chip.write_register(m.LINK_ENABLE, 0xFFFFFF00)
    else:
        chip.write_register(m.LINK_TIMEOUT, 64)
        for link in range(8, m.LINKS):
            chip.offer_items(link, [(m.marker_word(1500), 0 if beat == 0 else 32) for beat in range(30)])
    chip.run(1000)
    assert chip.sector_idle(chip.sectors[0])
    assert chip.register_value(m.TRACK_LEVEL) == 1
    assert chip.register_value(m.LINK_SILENT) == (0xFF if how == "silent" else 0)

    for link in range(8, m.LINKS):
        chip.offer_items(link, [(m.hit_word(link, 2300 + link), 0), (m.marker_word(9500), 0)])
    chip.settle()
    lists = chip.lists()
    assert header(lists[-1])["tag"] == 20
    assert header(lists[-1])["late"] == 1
    assert header(lists[-1])["count"] == 24
    assert chip.counters["tracks_late"] == 1


@pytest.mark.parametrize("distance", [m.HIT_MEMORY - 1, m.HIT_MEMORY])
def test_sector_forgets_a_hit_its_front_has_left(distance):
    # every open window ends past sector 0's marker, so sector 0 is never held while H waits, and the held markers
    # at end + 1 close them all with sectors 1 to 3 standing at 1500; H then closes at once everywhere
    end = 2100 + m.HIT_MEMORY + 100
    tracks = [m.Track(1 + k, 0, 1000 + k, end) for k in range(m.OPEN_WINDOWS)] + [m.Track(20, 0, 2000, 2500)]
    chip = run([], {link: [m.marker_word(1500)] for link in range(8, m.LINKS)})
    chip.offer_tracks([(track, 0) for track in tracks])
    chip.run(40)
    chip.offer_items(0, [(m.hit_word(0, 2100), 0), (m.marker_word(2100 + distance), 0)])
    for link in range(1, 8):
        chip.offer_items(link, [(m.marker_word(2100), 0), (m.marker_word(2100 + distance), 0)])
    chip.run(200)
    assert chip.sectors[0].front == 2100 + distance
    assert chip.register_value(m.TRACK_LEVEL) == 1

    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(end + 1), 0)])
    chip.settle()
    lists = chip.lists()
    assert [header(beats)["tag"] for beats in lists] == list(range(1, m.OPEN_WINDOWS + 1)) + [20]
    assert header(lists[-1])["count"] == 0
    assert header(lists[-1])["late"] == int(distance < m.HIT_MEMORY)
    assert chip.counters["tracks_late"] == int(distance < m.HIT_MEMORY)


def test_late_lists_counted_when_closed_everywhere():
    # T opens late against the front at 5000 and counts only once its list has closed in every sector; the
    # retired R that follows counts as its list is taken
    chip = run([], {link: [m.marker_word(5000)] for link in range(m.LINKS)})
    chip.offer_tracks([(m.Track(1, 0, 4000, 9000), 0)])
    chip.run(40)
    assert chip.counters["tracks_opened"] == 1
    assert chip.counters["tracks_late"] == 0
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(9500), 0)])
    chip.settle()
    assert header(chip.lists()[0])["late"] == 1
    assert chip.counters["tracks_late"] == 1
    chip.offer_tracks([(m.Track(2, 0, 9100, 9200), 0)])
    chip.settle()
    assert chip.lists()[1] == [(True, (2 << 48) | (1 << 30) | 9100)]
    assert chip.counters["tracks_late"] == 2


def far_head_chip(closed_by):
    # sector 0 leads at 10,000 and sector 1 runs 2^18 + 1000 ahead; one open window E, closed by closed_by
    chip = m.Chip()
    chip.sectors[0].front, chip.sectors[1].front = 10000, 10000 + m.AHEAD_LIMIT + 1000
    chip.top_fronts = [(10000, True, True, 10000, True),
                       (10000 + m.AHEAD_LIMIT + 1000, True, True, 10000 + m.AHEAD_LIMIT + 1000, True),
                       (0, False, False, 0, False), (0, False, False, 0, False)]
    window = m.Released(0, 0, m.Track(1, 0, 9000, 9500), False, False)
    window.seen_closed = [number in closed_by for number in range(m.SECTORS)]
    chip.released.append(window)
    chip.entries_used = chip.slots_used = 1
    return chip


def test_far_head_leader_held_by_the_other_rules():
    head = m.Track(2, 0, 10000 + m.AHEAD_LIMIT + 1500, 10000 + m.AHEAD_LIMIT + 1900)
    chip = far_head_chip(closed_by={0, 2, 3})
    assert chip.front_leader() == 0
    assert [chip.hold(number, head, chip.global_front()) for number in range(m.SECTORS)] == [True] * 4
    chip = far_head_chip(closed_by={0, 1, 2, 3})
    chip.released[0].entry_freed = True
    assert [chip.hold(number, head, chip.global_front()) for number in range(m.SECTORS)] == [False] + [True] * 3


# REGISTERS

def test_register_map():
    chip = m.Chip()
    assert chip.register_value(m.ID) == m.ID_VALUE
    assert chip.register_value(0x01C) is None
    assert chip.register_value(0x194) is None
    assert chip.register_value(0x214) is None
    assert chip.register_value(0x002) is None
    assert m.register_name(0x1F0) == "SECTOR_DROPPED[3]"
    assert m.register_name(0x17C) == "LINK_HITS[31]"
    assert m.is_core_register(m.TRACK_LEVEL)
    assert not m.is_core_register(m.STATUS)
    chip.run(50)
    assert chip.register_value(m.STATUS) == 3


def test_core_reset_clears_counters_and_keeps_configuration():
    chip = run([m.Track(1, 0, 100, 200)], {0: [m.hit_word(1, 150)]}, tail=1000)
    chip.write_register(m.LINK_ENABLE, 0xFFFFFFFE)
    chip.run(30)
    chip.core_reset()
    assert chip.register_value(m.LISTS_SENT) is None
    assert chip.register_value(m.LINK_ENABLE) == 0xFFFFFFFE
    chip.run(8)
    chip.release_core_reset()
    chip.run(40)
    assert chip.register_value(m.LISTS_SENT) == 0
    assert chip.links[0].state == "disabled"


# ID, TIMEOUT DEFAULT AND FULL FLAG

def fill_track_buffer(chip, first=1000):
    """More tracks than the buffer holds and no hits, so that the window table stays full."""
    tracks = [m.Track(k, 0, first + 10 * k, first + 5 + 10 * k) for k in range(m.TRACK_DEPTH + m.OPEN_WINDOWS + 8)]
    chip.offer_tracks([(track, 0) for track in tracks])
    chip.run_until(lambda: len(chip.track_buffer) >= m.TRACK_DEPTH, 5000, "full track buffer")
    chip.run(20)
    return first + 10 * len(tracks)


def drain_track_buffer(chip, time):
    for link in range(m.LINKS):
        chip.offer_items(link, [(m.marker_word(time), 0)])
    chip.settle()
    assert len(chip.track_buffer) == 0


def test_id_value():
    assert m.Chip().register_value(m.ID) == 0x7A500110


def test_link_timeout_default_after_each_reset():
    chip = m.Chip()
    chip.run(40)
    assert chip.register_value(m.LINK_TIMEOUT) == 4096
    assert chip.core_timeout == 4096
    chip.write_register(m.LINK_TIMEOUT, 1500)
    chip.run(40)
    assert chip.register_value(m.LINK_TIMEOUT) == 1500
    assert chip.core_timeout == 1500
    chip.ahb_reset()
    assert chip.register_value(m.LINK_TIMEOUT) == 4096
    chip.run(40)
    assert chip.core_timeout == 4096
    chip.write_register(m.LINK_TIMEOUT, 1500)
    chip.run(40)
    chip.core_reset()
    assert chip.core_timeout == 4096
    assert chip.register_value(m.LINK_TIMEOUT) == 1500
    chip.run(8)
    chip.release_core_reset()
    chip.run(40)
    assert chip.core_timeout == 1500


def test_gaps_over_1024_cycles_keep_a_link_live_by_default():
    track = m.Track(1, 0, 5000, 9000)
    gapped = [(m.hit_word(1, 6000), 0), (m.hit_word(2, 7000), 2000), (m.marker_word(10_000), 0)]
    for timeout, silent, dropped in ((None, 0, 0), (1024, 1, 1)):
        chip = m.Chip()
        if timeout is not None:
            chip.write_register(m.LINK_TIMEOUT, timeout)
        chip.run(40)
        chip.offer_tracks([(track, 0)])
        chip.run(40)
        chip.offer_items(0, gapped)
        for link in range(1, m.LINKS):
            chip.offer_items(link, [(m.marker_word(10_000), 0)])
        chip.settle()
        assert chip.silent & 1 == silent
        assert chip.counters["dropped"][0] == dropped
        assert len(photons(chip.lists()[0])) == 2 - dropped


@pytest.mark.parametrize("timeout", [m.LINK_TIMEOUT_RESET, 1500])
def test_timeout_boundary_from_the_last_transfer(timeout):
    """Under the reference timing a link is live for an item taken LINK_TIMEOUT cycles after its last one, and
    silent for one taken a cycle later, while the other links of its sector hold later items."""
    for silent in (0, 1):
        chip = m.Chip()
        if timeout != m.LINK_TIMEOUT_RESET:
            chip.write_register(m.LINK_TIMEOUT, timeout)
        chip.run(40)
        for link in range(1, m.LINKS):
            chip.offer_items(link, [(m.marker_word(1000 + k), 0) for k in range(8)])
        chip.run(40)
        chip.offer_items(0, [(m.marker_word(100), 0), (m.marker_word(2000), timeout - 1 + silent)])
        taken = []
        while len(taken) < 2:
            before = chip.counters["link_hits"][0]
            chip.step()
            if chip.counters["link_hits"][0] != before:
                taken.append(chip.cycle)
        assert taken[1] - taken[0] == timeout + silent
        assert chip.silent & 1 == silent
        for link in range(1, m.LINKS):
            chip.offer_items(link, [(m.marker_word(2000), 0)])
        chip.settle()
        assert chip.counters["dropped"][0] == 0


def test_full_flag_set_by_a_full_buffer_and_held():
    chip = m.Chip()
    chip.run(40)
    assert chip.register_value(m.TRACK_LEVEL) == 0
    time = fill_track_buffer(chip)
    assert chip.register_value(m.TRACK_LEVEL) == m.FULL_FLAG | m.TRACK_DEPTH
    drain_track_buffer(chip, time)
    assert chip.register_value(m.TRACK_LEVEL) == m.FULL_FLAG
    chip.write_register(m.CONTROL, 2)
    chip.ahb_reset()
    chip.run(40)
    assert chip.register_value(m.TRACK_LEVEL) == m.FULL_FLAG
    chip.write_register(m.CONTROL, 1)
    chip.run(40)
    assert chip.register_value(m.TRACK_LEVEL) == 0


def test_full_flag_set_wins_over_its_clear():
    chip = m.Chip()
    chip.run(40)
    time = fill_track_buffer(chip)
    chip.schedule(1, "clear_counters")
    chip.step()
    assert chip.register_value(m.TRACK_LEVEL) == m.FULL_FLAG | m.TRACK_DEPTH
    chip.write_register(m.CONTROL, 1)
    chip.run(40)
    drain_track_buffer(chip, time)
    assert chip.register_value(m.TRACK_LEVEL) == m.FULL_FLAG
    chip.schedule(1, "clear_counters")
    chip.step()
    assert chip.register_value(m.TRACK_LEVEL) == 0


def test_full_flag_cleared_by_core_reset():
    chip = m.Chip()
    chip.run(40)
    fill_track_buffer(chip)
    chip.core_reset()
    chip.run(8)
    chip.release_core_reset()
    chip.run(40)
    assert chip.register_value(m.TRACK_LEVEL) == 0


# SCHEDULES

@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_outcome_does_not_depend_on_timing(seed):
    tracks = [m.Track(k, 0, 1000 + 700 * k, 1400 + 700 * k) for k in range(30)]
    items = {}
    for link in range(m.LINKS):
        items[link] = [m.hit_word(link, 1000 + 97 * j + 3 * link) for j in range(220)]
    reference = run(tracks, items, tail=30000)
    varied = run(tracks, items, tail=30000, timing=m.Timing.variant(seed))
    assert varied.lists() == reference.lists()
    assert varied.counters == reference.counters
