ENGINE_BUILD := build/engine
ENGINE_JOBS ?= 3
# extra ctest options, such as --stop-on-failure for the planted-fault runs
UNIT_FLAGS ?=

engine:
	cmake -S . -B $(ENGINE_BUILD) -DCMAKE_BUILD_TYPE=Release
	cmake --build $(ENGINE_BUILD) -j $(ENGINE_JOBS)

# ctest passes when it finds no test, so an empty test list fails here
unit: engine
	cd $(ENGINE_BUILD) && ctest -N | grep -q 'Total Tests: [1-9]' || { echo "unit: no unit test is registered" >&2; exit 1; }
	cd $(ENGINE_BUILD) && ctest --output-on-failure -j $(ENGINE_JOBS) $(UNIT_FLAGS)
