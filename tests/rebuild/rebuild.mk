# A rebuild's final files compared with the digests that a release recorded
# (scripts/compare_builds.py), and the comparison's bad inputs

REBUILD_DIGESTS ?= runs/release-1.4.digests
REBUILD_BUILD ?= build
REBUILD_CASES := build/rebuild/cases
REBUILD_TOOL := python3 scripts/compare_builds.py

.PHONY: compare-release compare-release-bad

compare-release:
	$(REBUILD_TOOL) check $(REBUILD_DIGESTS) $(REBUILD_BUILD)

# The cases start from the strict antenna check's good layout. A copy and a
# copy whose GDS dates alone changed pass; a moved coordinate, a file cut
# short and a changed text file fail, each with its own line.
compare-release-bad:
	rm -rf build/rebuild
	mkdir -p build/rebuild/antenna
	$${PYTHON_EXE:-python3} tests/antenna/cases.py build/rebuild/antenna
	python3 tests/rebuild/cases.py build/rebuild/antenna/antenna_good.gds $(REBUILD_CASES)
	$(REBUILD_TOOL) digest $(REBUILD_CASES)/good cell.gds note.txt > $(REBUILD_CASES)/digests
	$(REBUILD_TOOL) check $(REBUILD_CASES)/digests $(REBUILD_CASES)/good | tee $(REBUILD_CASES)/good.txt
	grep -q '^EQUAL  cell.gds' $(REBUILD_CASES)/good.txt
	$(REBUILD_TOOL) check $(REBUILD_CASES)/digests $(REBUILD_CASES)/dates | tee $(REBUILD_CASES)/dates.txt
	grep -q '^DATES  cell.gds' $(REBUILD_CASES)/dates.txt
	! $(REBUILD_TOOL) check $(REBUILD_CASES)/digests $(REBUILD_CASES)/moved > $(REBUILD_CASES)/moved.txt
	grep -q '^DIFFER cell.gds: sha256' $(REBUILD_CASES)/moved.txt
	! $(REBUILD_TOOL) check $(REBUILD_CASES)/digests $(REBUILD_CASES)/cut > $(REBUILD_CASES)/cut.txt
	grep -q '^DIFFER cell.gds: cannot read' $(REBUILD_CASES)/cut.txt
	! $(REBUILD_TOOL) check $(REBUILD_CASES)/digests $(REBUILD_CASES)/note > $(REBUILD_CASES)/note.txt
	grep -q '^DIFFER note.txt' $(REBUILD_CASES)/note.txt
	echo "compare-release-bad: the copy and the changed dates passed; the moved point, the cut file and the changed text failed"
