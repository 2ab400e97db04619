.PHONY: ci full
ci:
	python3 scripts/ci.py

# Full-size runs, outside CI.
full: enginetb-full toptb-full toptb-full-cancel toptb-coverage toptb-netlist toptb-icarus toptb-clock-edges \
  toptb-late enginetb-coverage \
  slice-ooc engine-ooc-router dstore-ooc link-ooc usb-ooc regs-ooc trace-ooc usb-pack image image-plot
