rtl.patch
model.patch
vectors.patch
bench.patch
