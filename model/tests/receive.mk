TEST_PROGRAMS += $(BUILD)/tests/receive_tests

# RECEIVE ACCOUNTING
# The command and the scratch folder are compiled in because make test runs each program without arguments.
$(BUILD)/tests/receive_tests: $(MODEL_DIR)/tests/receive_tests.cpp $(PROGRAM)
	@mkdir -p $(BUILD)/tests
	$(CXX) $(CXXFLAGS) \
	  -DTGEN_PROGRAM='"$(PROGRAM)"' \
	  -DTGEN_SCRATCH='"$(BUILD)/tests/receive"' \
	  $< -o $@
