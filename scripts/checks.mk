# project checks beyond sign-off, each with a report in build/checks/LEVEL
CHECK_STAGE ?= final
CHECK_THREADS := 4

checks_dir := build/checks
checks_flow := build/flow
checks_openroad := openroad -no_splash -exit -threads $(CHECK_THREADS)
checks_python_odb := openroad -python -no_splash -exit
checks_tile_db := $(checks_flow)/dfly_tile/$(CHECK_STAGE).odb
checks_row_db := $(checks_flow)/dfly_row/$(CHECK_STAGE).odb
checks_selftest := $(checks_dir)/selftest

.PHONY: checks check-scan check-four-state check-stats check-clock-layers check-power check-flat checks-selftest \
  checks-selftest-scan checks-selftest-four-state checks-selftest-stats checks-selftest-clock-layers \
  checks-selftest-power checks-selftest-flat check-idle-gates checks-selftest-idle-gates check-clock-transition \
  checks-selftest-clock-transition

checks: check-scan check-four-state check-idle-gates check-stats check-clock-layers check-clock-transition check-power \
  check-flat

# both levels run even when the first fails
check-scan:
	status=0; \
	python3 scripts/scan_shift.py dfly_tile $(checks_tile_db) --threads $(CHECK_THREADS) || status=1; \
	python3 scripts/scan_shift.py dfly_row $(checks_row_db) --tile $(checks_tile_db) --threads $(CHECK_THREADS) || status=1; \
	exit $$status

check-four-state:
	sh scripts/four_state.sh rtl $(checks_dir)/dfly_row

# every row-top clock gate closed once traffic has drained, which the bench cannot see at the pins
check-idle-gates:
	env THREADS=$(CHECK_THREADS) sh scripts/idle_gates.sh rtl $(checks_dir)/dfly_row/idle_gates

check-stats:
	status=0; \
	$(checks_python_odb) scripts/design_stats.py dfly_tile $(checks_tile_db) || status=1; \
	$(checks_python_odb) scripts/design_stats.py dfly_row $(checks_row_db) --tile $(checks_tile_db) || status=1; \
	exit $$status

check-clock-layers:
	status=0; \
	for level in dfly_tile dfly_row; do \
	  env LEVEL=$$level ODB=$(checks_flow)/$$level/$(CHECK_STAGE).odb $(checks_openroad) scripts/clock_layers.tcl || status=1; \
	done; \
	exit $$status

# transition on clock nets against the specification's 40 ps, each mode and corner in a session of its own, on
# each level's extracted parasitics: the tile's views and the row top's final SPEF
check_clock_limit_ps := 40
check_clock_env = GRADE_DIR=build/grade LIMIT_PS=$(check_clock_limit_ps) THREADS=$(CHECK_THREADS)
check_clock_row_libs = EXTRA_CORNER_LIBS="$(checks_flow)/dfly_tile/views/dfly_tile_CORNER.lib build/grade/libs_SLVT_CORNER.txt"

check-clock-transition:
	status=0; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    env $(check_clock_env) LEVEL=dfly_tile MODE=$$mode CORNER=$$corner ODB=$(checks_tile_db) \
	      SDC=constraints/dfly_tile.$$mode.sdc SPEF=$(checks_flow)/dfly_tile/views/dfly_tile_$$corner.spef \
	      $(checks_openroad) scripts/clock_transition.tcl || status=1; \
	    env $(check_clock_env) $(check_clock_row_libs) LEVEL=dfly_row MODE=$$mode CORNER=$$corner ODB=$(checks_row_db) \
	      SDC=constraints/dfly_row.$$mode.sdc SPEF=$(checks_flow)/dfly_row/final.spef $(checks_openroad) \
	      scripts/clock_transition.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# activity from the testbench on the final netlists, then idle against full load at each level
check-power:
	python3 scripts/power_activity.py --out $(checks_dir)/power --threads $(CHECK_THREADS)
	status=0; \
	for level in dfly_tile dfly_row; do \
	  env LEVEL=$$level sta -no_splash -exit -threads $(CHECK_THREADS) scripts/power_ratio.tcl || status=1; \
	done; \
	exit $$status

check-flat:
	env THREADS=$(CHECK_THREADS) sta -no_splash -exit scripts/flat_timing.tcl

# Each check on its bad inputs: it must fail, and say why. A case whose inputs do not exist yet fails here too.
checks-selftest: checks-selftest-scan checks-selftest-four-state checks-selftest-idle-gates checks-selftest-stats \
  checks-selftest-clock-layers checks-selftest-clock-transition checks-selftest-power checks-selftest-flat

checks-selftest-scan:
	mkdir -p $(checks_selftest)
	for case in swap cut; do \
	  $(checks_python_odb) tests/cases/check_scan_links.py $$case $(checks_tile_db) $(checks_selftest)/scan_$$case.odb || exit 1; \
	  if python3 scripts/scan_shift.py dfly_tile $(checks_selftest)/scan_$$case.odb \
	    --record $(checks_flow)/dfly_tile/scan_chains.txt --out $(checks_selftest)/scan_$$case; then \
	    echo "scan_shift passed a tile whose chain has a $$case"; exit 1; fi; \
	  grep -F -f tests/cases/check_scan_$$case.expected $(checks_selftest)/scan_$$case/scan_shift.txt || exit 1; \
	done

checks-selftest-four-state:
	sh tests/cases/check_four_state_reset.sh $(checks_selftest)/rtl_no_reset
	if sh scripts/four_state.sh $(checks_selftest)/rtl_no_reset $(checks_selftest)/four_state; then \
	  echo "four_state passed RTL in which s_axi_bvalid has no reset"; exit 1; fi
	grep -F -f tests/cases/check_four_state_reset.expected $(checks_selftest)/four_state/four_state.txt

checks-selftest-idle-gates:
	sh tests/cases/check_idle_gates_alloc.sh $(checks_selftest)/rtl_gate_open
	if env THREADS=$(CHECK_THREADS) sh scripts/idle_gates.sh $(checks_selftest)/rtl_gate_open $(checks_selftest)/idle_gates; then \
	  echo "idle_gates passed RTL whose allocator state gate stays open"; exit 1; fi
	grep -F -f tests/cases/check_idle_gates_alloc.expected $(checks_selftest)/idle_gates/idle_gates.txt

checks-selftest-stats:
	mkdir -p $(checks_selftest)
	$(checks_python_odb) tests/cases/check_stats_slvt.py $(checks_tile_db) $(checks_selftest)/stats_slvt.odb
	if $(checks_python_odb) scripts/design_stats.py dfly_tile $(checks_selftest)/stats_slvt.odb \
	  --out $(checks_selftest)/stats_slvt; then \
	  echo "design_stats passed a tile with a third of its cells in SLVT"; exit 1; fi
	grep -F -f tests/cases/check_stats_slvt.expected $(checks_selftest)/stats_slvt/design_stats.txt

# the same straight wires pass with the trunk on M5 and fail with it on M2
checks-selftest-clock-layers:
	mkdir -p $(checks_selftest)
	for case in good bad; do \
	  $(checks_python_odb) tests/cases/check_clock_layers_m2.py $$case $(checks_tile_db) \
	    $(checks_selftest)/clock_$$case.odb || exit 1; \
	done
	env LEVEL=dfly_tile ODB=$(checks_selftest)/clock_good.odb OUT=$(checks_selftest)/clock_good \
	  $(checks_openroad) scripts/clock_layers.tcl
	if env LEVEL=dfly_tile ODB=$(checks_selftest)/clock_bad.odb OUT=$(checks_selftest)/clock_bad \
	  $(checks_openroad) scripts/clock_layers.tcl; then \
	  echo "clock_layers passed a trunk on M2"; exit 1; fi
	grep -F -f tests/cases/check_clock_layers_m2.expected $(checks_selftest)/clock_bad/clock_layers.txt

# the routed tile with BUFx2 in place of its macro clock buffers
checks-selftest-clock-transition:
	mkdir -p $(checks_selftest)
	$(checks_python_odb) tests/cases/check_clock_transition_weak.py $(checks_tile_db) $(checks_selftest)/clock_weak.odb
	if env $(check_clock_env) LEVEL=dfly_tile MODE=func CORNER=SS ODB=$(checks_selftest)/clock_weak.odb \
	  SDC=constraints/dfly_tile.func.sdc SPEF=$(checks_flow)/dfly_tile/views/dfly_tile_SS.spef \
	  OUT=$(checks_selftest)/clock_weak $(checks_openroad) scripts/clock_transition.tcl; then \
	  echo "clock_transition passed a tile whose macro clock buffers are BUFx2"; exit 1; fi
	grep -E "^FAIL clock_transition dfly_tile func SS: [1-9][0-9]* of [0-9]+ clock pins over 40 ps, worst [0-9.]+ ps at " \
	  $(checks_selftest)/clock_weak/clock_transition_func_SS.txt

checks-selftest-power:
	if env LEVEL=dfly_tile IDLE_VCD=$(checks_selftest)/absent.vcd OUT=$(checks_selftest)/power_missing \
	  sta -no_splash -exit scripts/power_ratio.tcl; then \
	  echo "power_ratio passed without an idle VCD"; exit 1; fi
	grep -E "FAIL power_ratio dfly_tile: missing .*absent\.vcd" $(checks_selftest)/power_missing/power_ratio.txt
	if sh tests/cases/check_power_swapped.sh $(checks_dir)/power $(checks_selftest)/power_swapped; then \
	  echo "power_ratio passed with the idle and workload activity swapped"; exit 1; fi
	grep -F -f tests/cases/check_power_swapped.expected $(checks_selftest)/power_swapped/power_ratio.txt

checks-selftest-flat:
	if env TILE_NETLIST=$(checks_selftest)/absent.v OUT=$(checks_selftest)/flat_missing \
	  sta -no_splash -exit scripts/flat_timing.tcl; then \
	  echo "flat_timing passed without a tile netlist"; exit 1; fi
	grep -E "FAIL flat_timing dfly_row: missing .*absent\.v" $(checks_selftest)/flat_missing/flat_timing.txt
	if sh tests/cases/check_flat_clock_load.sh $(checks_selftest)/flat_clock_load; then \
	  echo "flat_timing passed tiles whose clock nets carry twenty times their load"; exit 1; fi
	grep -F -f tests/cases/check_flat_clock_load.expected $(checks_selftest)/flat_clock_load/flat_timing.txt
