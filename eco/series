rtl.patch
model.patch
bench.patch
