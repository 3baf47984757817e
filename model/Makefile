BUILD ?= /var/cache/veering-tgen/model
MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
AR ?= ar

SOURCES := arith.cpp config.cpp image.cpp frames.cpp receive.cpp
OBJECTS := $(SOURCES:%.cpp=$(BUILD)/%.o)
HEADERS := $(MODEL_DIR)/tgen_model.hpp $(MODEL_DIR)/model_internal.hpp
LIBRARY := $(BUILD)/libtgen_model.a
PROGRAM := $(BUILD)/tgen_model

.PHONY: all test clean
all: $(PROGRAM) $(LIBRARY)

# LIBRARY AND COMMAND
$(BUILD)/%.o: $(MODEL_DIR)/%.cpp $(HEADERS)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(OBJECTS)
	rm -f $@
	$(AR) rcs $@ $^

$(PROGRAM): $(BUILD)/main.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

# TESTS
SELFTEST := $(BUILD)/tgen_model_selftest

$(SELFTEST): $(BUILD)/selftest.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

# tests/tests.mk adds its programs to TEST_PROGRAMS. Without it, every
# tests/*.cpp is built as one program against the library.
TEST_PROGRAMS :=
ifneq ($(wildcard $(MODEL_DIR)/tests/tests.mk),)
include $(MODEL_DIR)/tests/tests.mk
else
TEST_SOURCES := $(wildcard $(MODEL_DIR)/tests/*.cpp)
TEST_PROGRAMS := $(TEST_SOURCES:$(MODEL_DIR)/tests/%.cpp=$(BUILD)/tests/%)

$(BUILD)/tests/%: $(MODEL_DIR)/tests/%.cpp $(LIBRARY) $(HEADERS)
	@mkdir -p $(BUILD)/tests
	$(CXX) $(CXXFLAGS) -I$(MODEL_DIR) $< $(LIBRARY) -o $@
endif
include $(MODEL_DIR)/tests/receive.mk

# a run without any test program is a failure, not a pass
test: all $(SELFTEST) $(TEST_PROGRAMS)
	@if [ -z "$(strip $(TEST_PROGRAMS))" ]; then echo "model test: no test programs under $(MODEL_DIR)/tests" >&2; exit 1; fi
	@failed=0; \
	for program in $(SELFTEST) $(TEST_PROGRAMS); do \
	  if $$program; then echo "PASS $$program"; else echo "FAIL $$program"; failed=$$((failed + 1)); fi; \
	done; \
	echo "model test: $$failed of $(words $(SELFTEST) $(TEST_PROGRAMS)) programs failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)
