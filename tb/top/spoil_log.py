"""Spoil a copy of a run log so that one of the checker's run-log checks must fail.

Usage: python3 tb/top/spoil_log.py host|port|retrain|gap|unwatched|frames|lost|cut|late_commit|early_commit|
       live_rise|late_rise|live_lost|late_slip_rise|late_release_rise|late_train|early_train|
       late_restart RUN_DIRECTORY

host       lowers every host credit_limit to 1000 bytes
port       raises the last credit message to port 0 by 17 credits
retrain    marks port 3's first disturbance keep_rates, and takes out port 0's
           frames and drops port 1's status_led inside that disturbance and
           its retrain
gap        moves port 0's first start bit after every transmit reset to 100 ns
           after the release
unwatched  adds a transmit reset release that no storage credit line saw
frames     raises the first frames count read from port 0 by one
lost       raises the last lost count read from port 0 by one
cut        takes out port 0's credit message that follows its first cut one
late_commit   moves the last commit 100 us later
early_commit  moves the last commit 100 us earlier
live_rise  moves port 0's status_led rise after its first disturbance back to
           between the last two /A/ slots it sent before the rise, so that the
           port seems to have aligned one /A/ earlier
late_rise  moves port 2's status_led rise after the first data-path reset
           150 ns later, beyond the bound after the /A/ it aligned on
live_lost  raises the first lost count read from port 0 after its first
           disturbance by one
late_slip_rise  moves port 1's status_led rise after its second disturbance
           to 120 us after it, with an /A/ 110 us after it and one inside the
           bound before the new rise, so that the port seems to have aligned
           after the longest training that follows a slip
late_release_rise  the same for port 1 after the release that follows the
           first data-path reset, with the rise 100 us and the /A/ 90 us
           after the release
late_train   moves port 0's first rise of status_led to 70 us after the start,
           beyond the latest end of its training
early_train  moves it to 5 us after the start, before the earliest end
late_restart moves port 0's first rise after its first disturbance to 120 us
           after that disturbance, beyond the latest end of the restart
"""
import sys


def edit(path, change):
    with open(path, encoding="ascii") as handle:
        lines = [line.split() for line in handle if line.strip()]
    lines = change(lines)
    with open(path, "w", encoding="ascii") as handle:
        handle.write("".join(" ".join(fields) + "\n" for fields in lines))


def lower_host(lines):
    return [["host", f[1], str(min(int(f[2]), 1000))] if f[0] == "host" else f for f in lines]


def raise_port(lines):
    last = max(i for i, f in enumerate(lines) if f[0] == "credit")
    lines[last][3] = str(int(lines[last][3]) + 17)
    return lines


def shorten_gap(lines):
    for fields in lines:
        if fields[0] == "credit_gap" and fields[1] == "0" and float(fields[4]) >= 0:
            fields[4] = f"{max(float(fields[2]), float(fields[3])) + 100:.3f}"
    return lines


def raise_read(address, last):
    def change(lines):
        found = [i for i, f in enumerate(lines) if f[0] == "read" and int(f[2], 16) == address]
        fields = lines[found[-1] if last else found[0]]
        fields[3] = f"{int(fields[3], 16) + 1:08x}"
        return lines
    return change


def raise_read_after(address, time):
    def change(lines):
        fields = next(f for f in lines if f[0] == "read" and int(f[2], 16) == address and float(f[1]) > time)
        fields[3] = f"{int(fields[3], 16) + 1:08x}"
        return lines
    return change


def sender_lines(path):
    with open(path, encoding="ascii") as handle:
        return [line.split() for line in handle if line.strip()]


def drop_after_cut(lines):
    cut = next(float(f[1]) for f in lines if f[0] == "cut")
    return [f for f in lines if not (f[0] == "credit" and abs(float(f[1]) - cut) < 1.0)]


def move_commit(lines, shift):
    last = max(i for i, f in enumerate(lines) if f[0] == "commit")
    lines[last][1] = f"{float(lines[last][1]) + shift:.3f}"
    return lines


def move_rise(port, after, rise, moved=None):
    """Moves the port's first rise of status_led after the time given, and
    keeps the old time in moved"""
    def change(lines):
        index = next(i for i, f in enumerate(lines)
                     if f[0] == "led" and f[1] == str(port) and f[2] == "1" and float(f[3]) > after)
        if moved is not None:
            moved.append(float(lines[index][3]))
        lines[index][3] = f"{rise:.3f}"
        return lines
    return change


def late_training(directory, port, after, rise):
    """A sender that is not live starts its frames on the rise of
    status_led, so the frames it sent between the old rise and the new one
    are taken out"""
    moved = []
    edit(f"{directory}/tb_log.txt", move_rise(port, after, rise, moved))
    edit(f"{directory}/port{port}_log.txt", lambda lines: [
        f for f in lines if not (f[0] == "frame" and moved[0] <= float(f[2]) < rise)])


def late_alignment(directory, port, after, late, rise):
    """The rise moved to rise, with the port's /A/ slots after the time
    given replaced by one at late and one just inside the bound before the
    rise"""
    edit(f"{directory}/tb_log.txt", move_rise(port, after, rise))
    edit(f"{directory}/port{port}_log.txt", lambda lines: [f for f in lines if not (
        f[0] == "align" and float(f[1]) > after)] + [["align", f"{late:.3f}"], ["align", f"{rise - 200.0:.3f}"]])


def main(argv):
    kinds = ("host", "port", "retrain", "gap", "unwatched", "frames", "lost", "cut",
             "late_commit", "early_commit", "live_rise", "late_rise", "live_lost", "late_slip_rise",
             "late_release_rise", "late_train", "early_train", "late_restart")
    if len(argv) != 2 or argv[0] not in kinds:
        print(__doc__)
        return 2
    kind, directory = argv
    if kind == "host":
        edit(f"{directory}/tb_log.txt", lower_host)
    elif kind == "port":
        edit(f"{directory}/port0_log.txt", raise_port)
    elif kind == "gap":
        edit(f"{directory}/tb_log.txt", shorten_gap)
    elif kind == "frames":
        edit(f"{directory}/tb_log.txt", raise_read(0x0106, False))
    elif kind == "lost":
        edit(f"{directory}/tb_log.txt", raise_read(0x0105, True))
    elif kind == "cut":
        edit(f"{directory}/port0_log.txt", drop_after_cut)
    elif kind in ("late_commit", "early_commit"):
        edit(f"{directory}/tb_log.txt", lambda lines: move_commit(lines, 1.0e5 if kind == "late_commit" else -1.0e5))
    elif kind == "live_rise":
        with open(f"{directory}/port0_log.txt", encoding="ascii") as handle:
            sender = [line.split() for line in handle if line.strip()]
        began = next(float(f[1]) for f in sender if f[0] == "disturbance")
        aligns = [float(f[1]) for f in sender if f[0] == "align" and float(f[1]) > began]

        def earlier(lines):
            rise = next(i for i, f in enumerate(lines)
                        if f[0] == "led" and f[1] == "0" and f[2] == "1" and float(f[3]) > began)
            before = [t for t in aligns if t < float(lines[rise][3])]
            lines[rise][3] = f"{(before[-2] + before[-1]) / 2:.3f}"
            return lines

        edit(f"{directory}/tb_log.txt", earlier)
    elif kind == "late_rise":
        def later(lines):
            reset = next(float(f[2]) for f in lines if f[0] == "core_reset")
            rise = next(i for i, f in enumerate(lines)
                        if f[0] == "led" and f[1] == "2" and f[2] == "1" and float(f[3]) > reset)
            lines[rise][3] = f"{float(lines[rise][3]) + 150:.3f}"
            return lines

        edit(f"{directory}/tb_log.txt", later)
    elif kind == "live_lost":
        began = next(float(f[1]) for f in sender_lines(f"{directory}/port0_log.txt") if f[0] == "disturbance")
        edit(f"{directory}/tb_log.txt", raise_read_after(0x0105, began))
    elif kind == "late_slip_rise":
        ended = [float(f[2]) for f in sender_lines(f"{directory}/port1_log.txt") if f[0] == "disturbance"][1]
        late_alignment(directory, 1, ended, ended + 110000.0, ended + 120000.0)
    elif kind == "late_release_rise":
        reset = next(float(f[2]) for f in sender_lines(f"{directory}/tb_log.txt") if f[0] == "core_reset")
        release = next(float(f[1]) for f in sender_lines(f"{directory}/port1_log.txt")
                       if f[0] == "access" and float(f[1]) > reset)
        late_alignment(directory, 1, release, release + 90000.0, release + 100000.0)
    elif kind in ("late_train", "early_train"):
        start = next(float(f[1]) for f in sender_lines(f"{directory}/tb_log.txt") if f[0] == "start")
        late_training(directory, 0, start, start + (70000.0 if kind == "late_train" else 5000.0))
    elif kind == "late_restart":
        began = next(float(f[1]) for f in sender_lines(f"{directory}/port0_log.txt") if f[0] == "disturbance")
        late_training(directory, 0, began, began + 120000.0)
    elif kind == "unwatched":
        edit(f"{directory}/tb_log.txt", lambda lines: lines + [["tx_release", "5000.000", "1"]])
    else:
        window = []

        def mark(lines):
            first = next(i for i, f in enumerate(lines) if f[0] == "disturbance")
            lines[first][3] = "2"
            window.extend([float(lines[first][1]), float(lines[first][2])])
            return lines

        edit(f"{directory}/port3_log.txt", mark)

        # A retrain that trains its lanes runs on well past the disturbance
        def rise(lines):
            for f in lines:
                if f[0] == "retrain" and f[1] == "3" and abs(float(f[2]) - window[0]) < 1.0:
                    window[1] = max(window[1], float(f[4]))
            return lines

        edit(f"{directory}/tb_log.txt", rise)
        edit(f"{directory}/port0_log.txt", lambda lines: [
            f for f in lines if f[0] != "frame" or float(f[3]) < window[0] or float(f[2]) > window[1]])
        middle = f"{(window[0] + window[1]) / 2:.3f}"
        edit(f"{directory}/tb_log.txt", lambda lines: lines + [["led", "1", "0", middle], ["led", "1", "1", middle]])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
