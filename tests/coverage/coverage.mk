COVERAGE_OUT := build/coverage/top
FRAME_TABLE_BUILD := build/coverage/frame_table

.PHONY: coverage frame-table

# RTL line and branch coverage of every bench run, judged by the sign-off command. Lines and
# branches not reached are listed in $(COVERAGE_OUT)/coverage/uncovered.txt.
coverage: frame-table
	signoff run signoff/cba_top.toml -j $(THREADS) --out $(COVERAGE_OUT) --only lock,design,coverage

# The frame table's entries are excluded from coverage and checked here instead.
frame-table:
	mkdir -p $(FRAME_TABLE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(FRAME_TABLE_BUILD)/obj -o check \
	  --top-module frame_table_check tb/cba_tb_pkg.sv rtl/cba_frame_table.sv tests/coverage/frame_table_check.sv \
	  > $(FRAME_TABLE_BUILD)/build.log 2>&1 || { tail -20 $(FRAME_TABLE_BUILD)/build.log; exit 1; }
	$(FRAME_TABLE_BUILD)/obj/check | tee $(FRAME_TABLE_BUILD)/run.log
	grep -q "FRAME TABLE PASS" $(FRAME_TABLE_BUILD)/run.log
