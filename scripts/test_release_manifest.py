# ---------------------------------------------------------------------------
# test_release_manifest.py  Tests of the release manifest on small files
# ---------------------------------------------------------------------------
#
# A GDSII stream is packed record by record here, so the tests need no
# layout tool. Each test states the verdict that the check must give.

import os
import struct
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "release_manifest.py")
sys.path.insert(0, HERE)
import release_manifest  # noqa: E402


def record(rtype, dtype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), rtype, dtype) + payload


def gds(date=(2026, 12, 22, 10, 0, 0), x0=0, name=b"TOP\x00"):
    dates = struct.pack(">12H", *(list(date) * 2))
    points = [(x0, 0), (100, 0), (100, 50), (x0, 50), (x0, 0)]
    xy = b"".join(struct.pack(">ii", x, y) for x, y in points)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, dates),
        record(0x02, 0x06, b"LIB\x00"),
        record(0x03, 0x05, bytes(16)),
        record(0x05, 0x02, dates),
        record(0x06, 0x06, name),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 1)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, xy),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def spef(date="10:00:00 Tuesday December 22, 2026", cap="0.0123"):
    return (f'*SPEF "ieee 1481-1999"\n*DESIGN "top"\n*DATE "{date}"\n*VENDOR "x"\n\n'
            f"*D_NET n1 {cap}\n*CONN\n*P a O\n*END\n").encode()


def put(folder, name, data):
    path = os.path.join(folder, name)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "wb") as stream:
        stream.write(data)


def build(folder, **changes):
    put(folder, "build/top/6_final.gds", changes.get("gds", gds()))
    put(folder, "build/top/6_final.spef", changes.get("spef", spef()))
    put(folder, "build/top/6_final.def", changes.get("def", b"DESIGN top ;\nEND DESIGN\n"))


FILES = ["build/top/6_final.gds", "build/top/6_final.spef", "build/top/6_final.def"]


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout


@pytest.fixture
def manifest(tmp_path):
    reference = tmp_path / "reference"
    build(str(reference))
    out = tmp_path / "release.manifest"
    code, text = run("write", "--release", "9.9", "--source", "test build", "--root", str(reference),
                     "--out", str(out), *FILES)
    assert code == 0, text
    return str(out)


def check(tmp_path, manifest, plant=False, **changes):
    candidate = tmp_path / "candidate"
    build(str(candidate), **changes)
    return run("check", manifest, "--root", str(candidate), *(["--plant"] if plant else []))


def test_same_build_passes(tmp_path, manifest):
    code, text = check(tmp_path, manifest)
    assert code == 0, text
    assert "3 of 3 files equal" in text


def test_dates_are_left_out(tmp_path, manifest):
    code, text = check(tmp_path, manifest, gds=gds(date=(2031, 1, 1, 1, 1, 1)),
                       spef=spef(date="01:02:03 Monday January 1, 2031"))
    assert code == 0, text


def test_moved_shape_fails(tmp_path, manifest):
    code, text = check(tmp_path, manifest, gds=gds(x0=1))
    assert code == 1
    assert "DIFFERS  gds" in text


def test_renamed_cell_fails(tmp_path, manifest):
    code, text = check(tmp_path, manifest, gds=gds(name=b"TOQ\x00"))
    assert code == 1


def test_changed_spef_value_fails(tmp_path, manifest):
    code, text = check(tmp_path, manifest, spef=spef(cap="0.0124"))
    assert code == 1
    assert "DIFFERS  spef" in text


def test_changed_text_file_fails(tmp_path, manifest):
    code, text = check(tmp_path, manifest, **{"def": b"DESIGN top ;\nEND DESIGN \n"})
    assert code == 1


def test_missing_file_fails(tmp_path, manifest):
    candidate = tmp_path / "candidate"
    build(str(candidate))
    os.remove(candidate / "build/top/6_final.def")
    code, text = run("check", manifest, "--root", str(candidate))
    assert code == 1
    assert "MISSING" in text


def test_truncated_gds_fails(tmp_path, manifest):
    code, text = check(tmp_path, manifest, gds=gds()[:-6])
    assert code == 1


def test_spef_without_date_fails(tmp_path, manifest):
    broken = b"".join(line for line in spef().splitlines(True) if not line.startswith(b"*DATE"))
    code, text = check(tmp_path, manifest, spef=broken)
    assert code == 1


def test_unparsed_line_fails(tmp_path, manifest):
    with open(manifest, "a") as stream:
        stream.write("sha256 1234 build/top/extra\n")
    code, text = check(tmp_path, manifest)
    assert code == 1
    assert "does not parse" in text


def test_empty_manifest_fails(tmp_path):
    empty = tmp_path / "empty.manifest"
    empty.write_text("# nothing\n")
    code, text = run("check", str(empty), "--root", str(tmp_path))
    assert code == 1


def test_plant_passes_on_good_build(tmp_path, manifest):
    code, text = check(tmp_path, manifest, plant=True)
    assert code == 0, text
    assert text.count("plant ok") == 5


def test_plant_fails_when_digest_sees_dates(tmp_path, manifest, monkeypatch):
    # A digest that counted the dates would let the planted date change
    # differ: the plant must then fail.
    entries = release_manifest.read_manifest(manifest)
    candidate = tmp_path / "candidate"
    build(str(candidate))
    monkeypatch.setitem(release_manifest.DIGESTS, "gds", release_manifest.digest_sha256)
    entries = [(kind, release_manifest.DIGESTS[kind](os.path.join(candidate, path)), path)
               for kind, _, path in entries]
    assert release_manifest.plant(entries, str(candidate)) == 1
