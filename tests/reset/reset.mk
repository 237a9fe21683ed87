# Page-write words and the edges of a reset, at the block's ports

RESET_WORDS_DIR := $(BUILD)/reset-words

.PHONY: reset_words
reset_words:
	@mkdir -p $(RESET_WORDS_DIR)
	SIM="$(SIM_BENCH)" PYTHON="$(PYTHON)" BUILD_DIR=$(abspath $(BUILD)) sh tests/reset/run.sh 2>&1 | tee $(RESET_WORDS_DIR)/run.log
