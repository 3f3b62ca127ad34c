# Bump feed points of the top, written by scripts/power_sources.tcl from the power grid of
# pdn.odb (make top-power-sources). Not edited by hand.
[power]
sources.VDD = [
  ["M9", 43.740, 19.0],
  ["M9", 43.740, 25.0],
  ["M9", 43.740, 31.0],
  ["M9", 50.940, 19.0],
  ["M9", 50.940, 25.0],
  ["M9", 50.940, 31.0],
  ["M9", 86.940, 19.0],
  ["M9", 86.940, 25.0],
  ["M9", 86.940, 31.0],
  ["M9", 122.940, 19.0],
  ["M9", 122.940, 25.0],
  ["M9", 122.940, 31.0],
  ["M9", 130.140, 19.0],
  ["M9", 130.140, 25.0],
  ["M9", 130.140, 31.0],
  ["M9", 43.740, 69.0],
  ["M9", 43.740, 75.0],
  ["M9", 43.740, 81.0],
  ["M9", 50.940, 69.0],
  ["M9", 50.940, 75.0],
  ["M9", 50.940, 81.0],
  ["M9", 86.940, 69.0],
  ["M9", 86.940, 75.0],
  ["M9", 86.940, 81.0],
  ["M9", 122.940, 69.0],
  ["M9", 122.940, 75.0],
  ["M9", 122.940, 81.0],
  ["M9", 130.140, 69.0],
  ["M9", 130.140, 75.0],
  ["M9", 130.140, 81.0],
  ["M9", 43.740, 119.0],
  ["M9", 43.740, 125.0],
  ["M9", 43.740, 131.0],
  ["M9", 50.940, 119.0],
  ["M9", 50.940, 125.0],
  ["M9", 50.940, 131.0],
  ["M9", 86.940, 119.0],
  ["M9", 86.940, 125.0],
  ["M9", 86.940, 131.0],
  ["M9", 122.940, 119.0],
  ["M9", 122.940, 125.0],
  ["M9", 122.940, 131.0],
  ["M9", 130.140, 119.0],
  ["M9", 130.140, 125.0],
  ["M9", 130.140, 131.0],
  ["M9", 43.740, 169.0],
  ["M9", 43.740, 175.0],
  ["M9", 43.740, 181.0],
  ["M9", 50.940, 169.0],
  ["M9", 50.940, 175.0],
  ["M9", 50.940, 181.0],
  ["M9", 86.940, 169.0],
  ["M9", 86.940, 175.0],
  ["M9", 86.940, 181.0],
  ["M9", 122.940, 169.0],
  ["M9", 122.940, 175.0],
  ["M9", 122.940, 181.0],
  ["M9", 130.140, 169.0],
  ["M9", 130.140, 175.0],
  ["M9", 130.140, 181.0],
  ["M9", 166.140, 169.0],
  ["M9", 166.140, 175.0],
  ["M9", 166.140, 181.0],
  ["M9", 173.340, 169.0],
  ["M9", 173.340, 175.0],
  ["M9", 173.340, 181.0],
  ["M9", 209.340, 169.0],
  ["M9", 209.340, 175.0],
  ["M9", 209.340, 181.0],
  ["M9", 216.540, 169.0],
  ["M9", 216.540, 175.0],
  ["M9", 216.540, 181.0],
  ["M9", 252.540, 169.0],
  ["M9", 252.540, 175.0],
  ["M9", 252.540, 181.0],
  ["M9", 259.740, 169.0],
  ["M9", 259.740, 175.0],
  ["M9", 259.740, 181.0],
  ["M9", 295.740, 169.0],
  ["M9", 295.740, 175.0],
  ["M9", 295.740, 181.0],
  ["M9", 302.940, 169.0],
  ["M9", 302.940, 175.0],
  ["M9", 302.940, 181.0],
  ["M9", 43.740, 219.0],
  ["M9", 43.740, 225.0],
  ["M9", 43.740, 231.0],
  ["M9", 50.940, 219.0],
  ["M9", 50.940, 225.0],
  ["M9", 50.940, 231.0],
  ["M9", 86.940, 219.0],
  ["M9", 86.940, 225.0],
  ["M9", 86.940, 231.0],
  ["M9", 122.940, 219.0],
  ["M9", 122.940, 225.0],
  ["M9", 122.940, 231.0],
  ["M9", 130.140, 219.0],
  ["M9", 130.140, 225.0],
  ["M9", 130.140, 231.0],
  ["M9", 166.140, 219.0],
  ["M9", 166.140, 225.0],
  ["M9", 166.140, 231.0],
  ["M9", 173.340, 219.0],
  ["M9", 173.340, 225.0],
  ["M9", 173.340, 231.0],
  ["M9", 209.340, 219.0],
  ["M9", 209.340, 225.0],
  ["M9", 209.340, 231.0],
  ["M9", 216.540, 219.0],
  ["M9", 216.540, 225.0],
  ["M9", 216.540, 231.0],
  ["M9", 252.540, 219.0],
  ["M9", 252.540, 225.0],
  ["M9", 252.540, 231.0],
  ["M9", 259.740, 219.0],
  ["M9", 259.740, 225.0],
  ["M9", 259.740, 231.0],
  ["M9", 295.740, 219.0],
  ["M9", 295.740, 225.0],
  ["M9", 295.740, 231.0],
  ["M9", 302.940, 219.0],
  ["M9", 302.940, 225.0],
  ["M9", 302.940, 231.0],
  ["M9", 43.740, 269.0],
  ["M9", 43.740, 275.0],
  ["M9", 43.740, 281.0],
  ["M9", 50.940, 269.0],
  ["M9", 50.940, 275.0],
  ["M9", 50.940, 281.0],
  ["M9", 86.940, 269.0],
  ["M9", 86.940, 275.0],
  ["M9", 86.940, 281.0],
  ["M9", 122.940, 269.0],
  ["M9", 122.940, 275.0],
  ["M9", 122.940, 281.0],
  ["M9", 130.140, 269.0],
  ["M9", 130.140, 275.0],
  ["M9", 130.140, 281.0],
  ["M9", 166.140, 269.0],
  ["M9", 166.140, 275.0],
  ["M9", 166.140, 281.0],
  ["M9", 173.340, 269.0],
  ["M9", 173.340, 275.0],
  ["M9", 173.340, 281.0],
  ["M9", 209.340, 269.0],
  ["M9", 209.340, 275.0],
  ["M9", 209.340, 281.0],
  ["M9", 216.540, 269.0],
  ["M9", 216.540, 275.0],
  ["M9", 216.540, 281.0],
  ["M9", 252.540, 269.0],
  ["M9", 252.540, 275.0],
  ["M9", 252.540, 281.0],
  ["M9", 259.740, 269.0],
  ["M9", 259.740, 275.0],
  ["M9", 259.740, 281.0],
  ["M9", 295.740, 269.0],
  ["M9", 295.740, 275.0],
  ["M9", 295.740, 281.0],
  ["M9", 302.940, 269.0],
  ["M9", 302.940, 275.0],
  ["M9", 302.940, 281.0],
  ["M9", 43.740, 319.0],
  ["M9", 43.740, 325.0],
  ["M9", 43.740, 331.0],
  ["M9", 50.940, 319.0],
  ["M9", 50.940, 325.0],
  ["M9", 50.940, 331.0],
  ["M9", 86.940, 319.0],
  ["M9", 86.940, 325.0],
  ["M9", 86.940, 331.0],
  ["M9", 122.940, 319.0],
  ["M9", 122.940, 325.0],
  ["M9", 122.940, 331.0],
  ["M9", 130.140, 319.0],
  ["M9", 130.140, 325.0],
  ["M9", 130.140, 331.0],
  ["M9", 166.140, 319.0],
  ["M9", 166.140, 325.0],
  ["M9", 166.140, 331.0],
  ["M9", 173.340, 319.0],
  ["M9", 173.340, 325.0],
  ["M9", 173.340, 331.0],
  ["M9", 209.340, 319.0],
  ["M9", 209.340, 325.0],
  ["M9", 209.340, 331.0],
  ["M9", 216.540, 319.0],
  ["M9", 216.540, 325.0],
  ["M9", 216.540, 331.0],
  ["M9", 252.540, 319.0],
  ["M9", 252.540, 325.0],
  ["M9", 252.540, 331.0],
  ["M9", 259.740, 319.0],
  ["M9", 259.740, 325.0],
  ["M9", 259.740, 331.0],
  ["M9", 295.740, 319.0],
  ["M9", 295.740, 325.0],
  ["M9", 295.740, 331.0],
  ["M9", 302.940, 319.0],
  ["M9", 302.940, 325.0],
  ["M9", 302.940, 331.0],
  ["M9", 43.740, 369.0],
  ["M9", 43.740, 375.0],
  ["M9", 43.740, 381.0],
  ["M9", 50.940, 369.0],
  ["M9", 50.940, 375.0],
  ["M9", 50.940, 381.0],
  ["M9", 86.940, 369.0],
  ["M9", 86.940, 375.0],
  ["M9", 86.940, 381.0],
  ["M9", 122.940, 369.0],
  ["M9", 122.940, 375.0],
  ["M9", 122.940, 381.0],
  ["M9", 130.140, 369.0],
  ["M9", 130.140, 375.0],
  ["M9", 130.140, 381.0],
  ["M9", 166.140, 369.0],
  ["M9", 166.140, 375.0],
  ["M9", 166.140, 381.0],
  ["M9", 173.340, 369.0],
  ["M9", 173.340, 375.0],
  ["M9", 173.340, 381.0],
  ["M9", 209.340, 369.0],
  ["M9", 209.340, 375.0],
  ["M9", 209.340, 381.0],
  ["M9", 216.540, 369.0],
  ["M9", 216.540, 375.0],
  ["M9", 216.540, 381.0],
  ["M9", 252.540, 369.0],
  ["M9", 252.540, 375.0],
  ["M9", 252.540, 381.0],
  ["M9", 259.740, 369.0],
  ["M9", 259.740, 375.0],
  ["M9", 259.740, 381.0],
  ["M9", 295.740, 369.0],
  ["M9", 295.740, 375.0],
  ["M9", 295.740, 381.0],
  ["M9", 302.940, 369.0],
  ["M9", 302.940, 375.0],
  ["M9", 302.940, 381.0],
]
sources.VSS = [
  ["M9", 18.540, 44.0],
  ["M9", 18.540, 50.0],
  ["M9", 18.540, 56.0],
  ["M9", 25.740, 44.0],
  ["M9", 25.740, 50.0],
  ["M9", 25.740, 56.0],
  ["M9", 61.740, 44.0],
  ["M9", 61.740, 50.0],
  ["M9", 61.740, 56.0],
  ["M9", 68.940, 44.0],
  ["M9", 68.940, 50.0],
  ["M9", 68.940, 56.0],
  ["M9", 104.940, 44.0],
  ["M9", 104.940, 50.0],
  ["M9", 104.940, 56.0],
  ["M9", 112.140, 44.0],
  ["M9", 112.140, 50.0],
  ["M9", 112.140, 56.0],
  ["M9", 148.140, 44.0],
  ["M9", 148.140, 50.0],
  ["M9", 148.140, 56.0],
  ["M9", 155.340, 44.0],
  ["M9", 155.340, 50.0],
  ["M9", 155.340, 56.0],
  ["M9", 18.540, 94.0],
  ["M9", 18.540, 100.0],
  ["M9", 18.540, 106.0],
  ["M9", 25.740, 94.0],
  ["M9", 25.740, 100.0],
  ["M9", 25.740, 106.0],
  ["M9", 61.740, 94.0],
  ["M9", 61.740, 100.0],
  ["M9", 61.740, 106.0],
  ["M9", 68.940, 94.0],
  ["M9", 68.940, 100.0],
  ["M9", 68.940, 106.0],
  ["M9", 104.940, 94.0],
  ["M9", 104.940, 100.0],
  ["M9", 104.940, 106.0],
  ["M9", 112.140, 94.0],
  ["M9", 112.140, 100.0],
  ["M9", 112.140, 106.0],
  ["M9", 148.140, 94.0],
  ["M9", 148.140, 100.0],
  ["M9", 148.140, 106.0],
  ["M9", 155.340, 94.0],
  ["M9", 155.340, 100.0],
  ["M9", 155.340, 106.0],
  ["M9", 18.540, 144.0],
  ["M9", 18.540, 150.0],
  ["M9", 18.540, 156.0],
  ["M9", 25.740, 144.0],
  ["M9", 25.740, 150.0],
  ["M9", 25.740, 156.0],
  ["M9", 61.740, 144.0],
  ["M9", 61.740, 150.0],
  ["M9", 61.740, 156.0],
  ["M9", 68.940, 144.0],
  ["M9", 68.940, 150.0],
  ["M9", 68.940, 156.0],
  ["M9", 104.940, 144.0],
  ["M9", 104.940, 150.0],
  ["M9", 104.940, 156.0],
  ["M9", 112.140, 144.0],
  ["M9", 112.140, 150.0],
  ["M9", 112.140, 156.0],
  ["M9", 148.140, 144.0],
  ["M9", 148.140, 150.0],
  ["M9", 148.140, 156.0],
  ["M9", 155.340, 144.0],
  ["M9", 155.340, 150.0],
  ["M9", 155.340, 156.0],
  ["M9", 191.340, 144.0],
  ["M9", 191.340, 150.0],
  ["M9", 191.340, 156.0],
  ["M9", 198.540, 144.0],
  ["M9", 198.540, 150.0],
  ["M9", 198.540, 156.0],
  ["M9", 234.540, 144.0],
  ["M9", 234.540, 150.0],
  ["M9", 234.540, 156.0],
  ["M9", 241.740, 144.0],
  ["M9", 241.740, 150.0],
  ["M9", 241.740, 156.0],
  ["M9", 277.740, 144.0],
  ["M9", 277.740, 150.0],
  ["M9", 277.740, 156.0],
  ["M9", 284.940, 144.0],
  ["M9", 284.940, 150.0],
  ["M9", 284.940, 156.0],
  ["M9", 18.540, 194.0],
  ["M9", 18.540, 200.0],
  ["M9", 18.540, 206.0],
  ["M9", 25.740, 194.0],
  ["M9", 25.740, 200.0],
  ["M9", 25.740, 206.0],
  ["M9", 61.740, 194.0],
  ["M9", 61.740, 200.0],
  ["M9", 61.740, 206.0],
  ["M9", 68.940, 194.0],
  ["M9", 68.940, 200.0],
  ["M9", 68.940, 206.0],
  ["M9", 104.940, 194.0],
  ["M9", 104.940, 200.0],
  ["M9", 104.940, 206.0],
  ["M9", 112.140, 194.0],
  ["M9", 112.140, 200.0],
  ["M9", 112.140, 206.0],
  ["M9", 148.140, 194.0],
  ["M9", 148.140, 200.0],
  ["M9", 148.140, 206.0],
  ["M9", 155.340, 194.0],
  ["M9", 155.340, 200.0],
  ["M9", 155.340, 206.0],
  ["M9", 191.340, 194.0],
  ["M9", 191.340, 200.0],
  ["M9", 191.340, 206.0],
  ["M9", 198.540, 194.0],
  ["M9", 198.540, 200.0],
  ["M9", 198.540, 206.0],
  ["M9", 234.540, 194.0],
  ["M9", 234.540, 200.0],
  ["M9", 234.540, 206.0],
  ["M9", 241.740, 194.0],
  ["M9", 241.740, 200.0],
  ["M9", 241.740, 206.0],
  ["M9", 277.740, 194.0],
  ["M9", 277.740, 200.0],
  ["M9", 277.740, 206.0],
  ["M9", 284.940, 194.0],
  ["M9", 284.940, 200.0],
  ["M9", 284.940, 206.0],
  ["M9", 18.540, 244.0],
  ["M9", 18.540, 250.0],
  ["M9", 18.540, 256.0],
  ["M9", 25.740, 244.0],
  ["M9", 25.740, 250.0],
  ["M9", 25.740, 256.0],
  ["M9", 61.740, 244.0],
  ["M9", 61.740, 250.0],
  ["M9", 61.740, 256.0],
  ["M9", 68.940, 244.0],
  ["M9", 68.940, 250.0],
  ["M9", 68.940, 256.0],
  ["M9", 104.940, 244.0],
  ["M9", 104.940, 250.0],
  ["M9", 104.940, 256.0],
  ["M9", 112.140, 244.0],
  ["M9", 112.140, 250.0],
  ["M9", 112.140, 256.0],
  ["M9", 148.140, 244.0],
  ["M9", 148.140, 250.0],
  ["M9", 148.140, 256.0],
  ["M9", 155.340, 244.0],
  ["M9", 155.340, 250.0],
  ["M9", 155.340, 256.0],
  ["M9", 191.340, 244.0],
  ["M9", 191.340, 250.0],
  ["M9", 191.340, 256.0],
  ["M9", 198.540, 244.0],
  ["M9", 198.540, 250.0],
  ["M9", 198.540, 256.0],
  ["M9", 234.540, 244.0],
  ["M9", 234.540, 250.0],
  ["M9", 234.540, 256.0],
  ["M9", 241.740, 244.0],
  ["M9", 241.740, 250.0],
  ["M9", 241.740, 256.0],
  ["M9", 277.740, 244.0],
  ["M9", 277.740, 250.0],
  ["M9", 277.740, 256.0],
  ["M9", 284.940, 244.0],
  ["M9", 284.940, 250.0],
  ["M9", 284.940, 256.0],
  ["M9", 18.540, 294.0],
  ["M9", 18.540, 300.0],
  ["M9", 18.540, 306.0],
  ["M9", 25.740, 294.0],
  ["M9", 25.740, 300.0],
  ["M9", 25.740, 306.0],
  ["M9", 61.740, 294.0],
  ["M9", 61.740, 300.0],
  ["M9", 61.740, 306.0],
  ["M9", 68.940, 294.0],
  ["M9", 68.940, 300.0],
  ["M9", 68.940, 306.0],
  ["M9", 104.940, 294.0],
  ["M9", 104.940, 300.0],
  ["M9", 104.940, 306.0],
  ["M9", 112.140, 294.0],
  ["M9", 112.140, 300.0],
  ["M9", 112.140, 306.0],
  ["M9", 148.140, 294.0],
  ["M9", 148.140, 300.0],
  ["M9", 148.140, 306.0],
  ["M9", 155.340, 294.0],
  ["M9", 155.340, 300.0],
  ["M9", 155.340, 306.0],
  ["M9", 191.340, 294.0],
  ["M9", 191.340, 300.0],
  ["M9", 191.340, 306.0],
  ["M9", 198.540, 294.0],
  ["M9", 198.540, 300.0],
  ["M9", 198.540, 306.0],
  ["M9", 234.540, 294.0],
  ["M9", 234.540, 300.0],
  ["M9", 234.540, 306.0],
  ["M9", 241.740, 294.0],
  ["M9", 241.740, 300.0],
  ["M9", 241.740, 306.0],
  ["M9", 277.740, 294.0],
  ["M9", 277.740, 300.0],
  ["M9", 277.740, 306.0],
  ["M9", 284.940, 294.0],
  ["M9", 284.940, 300.0],
  ["M9", 284.940, 306.0],
  ["M9", 18.540, 344.0],
  ["M9", 18.540, 350.0],
  ["M9", 18.540, 356.0],
  ["M9", 25.740, 344.0],
  ["M9", 25.740, 350.0],
  ["M9", 25.740, 356.0],
  ["M9", 61.740, 344.0],
  ["M9", 61.740, 350.0],
  ["M9", 61.740, 356.0],
  ["M9", 68.940, 344.0],
  ["M9", 68.940, 350.0],
  ["M9", 68.940, 356.0],
  ["M9", 104.940, 344.0],
  ["M9", 104.940, 350.0],
  ["M9", 104.940, 356.0],
  ["M9", 112.140, 344.0],
  ["M9", 112.140, 350.0],
  ["M9", 112.140, 356.0],
  ["M9", 148.140, 344.0],
  ["M9", 148.140, 350.0],
  ["M9", 148.140, 356.0],
  ["M9", 155.340, 344.0],
  ["M9", 155.340, 350.0],
  ["M9", 155.340, 356.0],
  ["M9", 191.340, 344.0],
  ["M9", 191.340, 350.0],
  ["M9", 191.340, 356.0],
  ["M9", 198.540, 344.0],
  ["M9", 198.540, 350.0],
  ["M9", 198.540, 356.0],
  ["M9", 234.540, 344.0],
  ["M9", 234.540, 350.0],
  ["M9", 234.540, 356.0],
  ["M9", 241.740, 344.0],
  ["M9", 241.740, 350.0],
  ["M9", 241.740, 356.0],
  ["M9", 277.740, 344.0],
  ["M9", 277.740, 350.0],
  ["M9", 277.740, 356.0],
  ["M9", 284.940, 344.0],
  ["M9", 284.940, 350.0],
  ["M9", 284.940, 356.0],
]
