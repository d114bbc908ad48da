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
	cd $(ENGINE_BUILD) && ctest --output-on-failure -j $(ENGINE_JOBS) -LE miss $(UNIT_FLAGS)
	@cd $(ENGINE_BUILD) && misses=$$(ctest -N -L miss | sed -n 's/^Total Tests: //p'); \
	  ctest -j $(ENGINE_JOBS) -L miss > ctest-misses.log 2>&1; \
	  failed=$$(sed -n 's/^[0-9]*% tests passed, \([0-9]*\) tests\{0,1\} failed.*/\1/p' ctest-misses.log); \
	  grep -E '^ *[0-9]+/[0-9]+ Test' ctest-misses.log | sed 's/^/unit: listed miss: /'; \
	  test "$$failed" = "$$misses" || { echo "unit: $$misses listed misses, $$failed still fail; update the list" >&2; exit 1; }
