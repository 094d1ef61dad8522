# Supply feed points of raster_partition on its M9 straps under the bump pads, from flow/top_pdn.tcl
[power]
sources.VDD = [
  ["M9", 26.000, 37.000],
  ["M9", 26.000, 41.000],
  ["M9", 26.000, 45.000],
  ["M9", 26.000, 49.000],
  ["M9", 26.000, 53.000],
  ["M9", 18.000, 37.000],
  ["M9", 18.000, 41.000],
  ["M9", 18.000, 45.000],
  ["M9", 18.000, 49.000],
  ["M9", 18.000, 53.000],
  ["M9", 26.000, 87.000],
  ["M9", 26.000, 91.000],
  ["M9", 26.000, 95.000],
  ["M9", 26.000, 99.000],
  ["M9", 26.000, 103.000],
  ["M9", 18.000, 87.000],
  ["M9", 18.000, 91.000],
  ["M9", 18.000, 95.000],
  ["M9", 18.000, 99.000],
  ["M9", 18.000, 103.000],
  ["M9", 26.000, 137.000],
  ["M9", 26.000, 141.000],
  ["M9", 26.000, 145.000],
  ["M9", 26.000, 149.000],
  ["M9", 26.000, 153.000],
  ["M9", 18.000, 137.000],
  ["M9", 18.000, 141.000],
  ["M9", 18.000, 145.000],
  ["M9", 18.000, 149.000],
  ["M9", 18.000, 153.000],
  ["M9", 82.000, 37.000],
  ["M9", 82.000, 41.000],
  ["M9", 82.000, 45.000],
  ["M9", 82.000, 49.000],
  ["M9", 82.000, 53.000],
  ["M9", 74.000, 37.000],
  ["M9", 74.000, 41.000],
  ["M9", 74.000, 45.000],
  ["M9", 74.000, 49.000],
  ["M9", 74.000, 53.000],
  ["M9", 82.000, 87.000],
  ["M9", 82.000, 91.000],
  ["M9", 82.000, 95.000],
  ["M9", 82.000, 99.000],
  ["M9", 82.000, 103.000],
  ["M9", 74.000, 87.000],
  ["M9", 74.000, 91.000],
  ["M9", 74.000, 95.000],
  ["M9", 74.000, 99.000],
  ["M9", 74.000, 103.000],
  ["M9", 82.000, 137.000],
  ["M9", 82.000, 141.000],
  ["M9", 82.000, 145.000],
  ["M9", 82.000, 149.000],
  ["M9", 82.000, 153.000],
  ["M9", 74.000, 137.000],
  ["M9", 74.000, 141.000],
  ["M9", 74.000, 145.000],
  ["M9", 74.000, 149.000],
  ["M9", 74.000, 153.000],
  ["M9", 130.000, 37.000],
  ["M9", 130.000, 41.000],
  ["M9", 130.000, 45.000],
  ["M9", 130.000, 49.000],
  ["M9", 130.000, 53.000],
  ["M9", 122.000, 37.000],
  ["M9", 122.000, 41.000],
  ["M9", 122.000, 45.000],
  ["M9", 122.000, 49.000],
  ["M9", 122.000, 53.000],
  ["M9", 130.000, 87.000],
  ["M9", 130.000, 91.000],
  ["M9", 130.000, 95.000],
  ["M9", 130.000, 99.000],
  ["M9", 130.000, 103.000],
  ["M9", 122.000, 87.000],
  ["M9", 122.000, 91.000],
  ["M9", 122.000, 95.000],
  ["M9", 122.000, 99.000],
  ["M9", 122.000, 103.000],
  ["M9", 130.000, 137.000],
  ["M9", 130.000, 141.000],
  ["M9", 130.000, 145.000],
  ["M9", 130.000, 149.000],
  ["M9", 130.000, 153.000],
  ["M9", 122.000, 137.000],
  ["M9", 122.000, 141.000],
  ["M9", 122.000, 145.000],
  ["M9", 122.000, 149.000],
  ["M9", 122.000, 153.000],
  ["M9", 178.000, 37.000],
  ["M9", 178.000, 41.000],
  ["M9", 178.000, 45.000],
  ["M9", 178.000, 49.000],
  ["M9", 178.000, 53.000],
  ["M9", 170.000, 37.000],
  ["M9", 170.000, 41.000],
  ["M9", 170.000, 45.000],
  ["M9", 170.000, 49.000],
  ["M9", 170.000, 53.000],
  ["M9", 178.000, 87.000],
  ["M9", 178.000, 91.000],
  ["M9", 178.000, 95.000],
  ["M9", 178.000, 99.000],
  ["M9", 178.000, 103.000],
  ["M9", 170.000, 87.000],
  ["M9", 170.000, 91.000],
  ["M9", 170.000, 95.000],
  ["M9", 170.000, 99.000],
  ["M9", 170.000, 103.000],
  ["M9", 178.000, 137.000],
  ["M9", 178.000, 141.000],
  ["M9", 178.000, 145.000],
  ["M9", 178.000, 149.000],
  ["M9", 178.000, 153.000],
  ["M9", 170.000, 137.000],
  ["M9", 170.000, 141.000],
  ["M9", 170.000, 145.000],
  ["M9", 170.000, 149.000],
  ["M9", 170.000, 153.000],
  ["M9", 226.000, 37.000],
  ["M9", 226.000, 41.000],
  ["M9", 226.000, 45.000],
  ["M9", 226.000, 49.000],
  ["M9", 226.000, 53.000],
  ["M9", 218.000, 37.000],
  ["M9", 218.000, 41.000],
  ["M9", 218.000, 45.000],
  ["M9", 218.000, 49.000],
  ["M9", 218.000, 53.000],
  ["M9", 226.000, 87.000],
  ["M9", 226.000, 91.000],
  ["M9", 226.000, 95.000],
  ["M9", 226.000, 99.000],
  ["M9", 226.000, 103.000],
  ["M9", 218.000, 87.000],
  ["M9", 218.000, 91.000],
  ["M9", 218.000, 95.000],
  ["M9", 218.000, 99.000],
  ["M9", 218.000, 103.000],
  ["M9", 226.000, 137.000],
  ["M9", 226.000, 141.000],
  ["M9", 226.000, 145.000],
  ["M9", 226.000, 149.000],
  ["M9", 226.000, 153.000],
  ["M9", 218.000, 137.000],
  ["M9", 218.000, 141.000],
  ["M9", 218.000, 145.000],
  ["M9", 218.000, 149.000],
  ["M9", 218.000, 153.000],
  ["M9", 282.000, 37.000],
  ["M9", 282.000, 41.000],
  ["M9", 282.000, 45.000],
  ["M9", 282.000, 49.000],
  ["M9", 282.000, 53.000],
  ["M9", 274.000, 37.000],
  ["M9", 274.000, 41.000],
  ["M9", 274.000, 45.000],
  ["M9", 274.000, 49.000],
  ["M9", 274.000, 53.000],
  ["M9", 282.000, 87.000],
  ["M9", 282.000, 91.000],
  ["M9", 282.000, 95.000],
  ["M9", 282.000, 99.000],
  ["M9", 282.000, 103.000],
  ["M9", 274.000, 87.000],
  ["M9", 274.000, 91.000],
  ["M9", 274.000, 95.000],
  ["M9", 274.000, 99.000],
  ["M9", 274.000, 103.000],
  ["M9", 282.000, 137.000],
  ["M9", 282.000, 141.000],
  ["M9", 282.000, 145.000],
  ["M9", 282.000, 149.000],
  ["M9", 282.000, 153.000],
  ["M9", 274.000, 137.000],
  ["M9", 274.000, 141.000],
  ["M9", 274.000, 145.000],
  ["M9", 274.000, 149.000],
  ["M9", 274.000, 153.000],
  ["M9", 330.000, 37.000],
  ["M9", 330.000, 41.000],
  ["M9", 330.000, 45.000],
  ["M9", 330.000, 49.000],
  ["M9", 330.000, 53.000],
  ["M9", 322.000, 37.000],
  ["M9", 322.000, 41.000],
  ["M9", 322.000, 45.000],
  ["M9", 322.000, 49.000],
  ["M9", 322.000, 53.000],
  ["M9", 330.000, 87.000],
  ["M9", 330.000, 91.000],
  ["M9", 330.000, 95.000],
  ["M9", 330.000, 99.000],
  ["M9", 330.000, 103.000],
  ["M9", 322.000, 87.000],
  ["M9", 322.000, 91.000],
  ["M9", 322.000, 95.000],
  ["M9", 322.000, 99.000],
  ["M9", 322.000, 103.000],
  ["M9", 330.000, 137.000],
  ["M9", 330.000, 141.000],
  ["M9", 330.000, 145.000],
  ["M9", 330.000, 149.000],
  ["M9", 330.000, 153.000],
  ["M9", 322.000, 137.000],
  ["M9", 322.000, 141.000],
  ["M9", 322.000, 145.000],
  ["M9", 322.000, 149.000],
  ["M9", 322.000, 153.000],
  ["M9", 378.000, 37.000],
  ["M9", 378.000, 41.000],
  ["M9", 378.000, 45.000],
  ["M9", 378.000, 49.000],
  ["M9", 378.000, 53.000],
  ["M9", 370.000, 37.000],
  ["M9", 370.000, 41.000],
  ["M9", 370.000, 45.000],
  ["M9", 370.000, 49.000],
  ["M9", 370.000, 53.000],
  ["M9", 378.000, 87.000],
  ["M9", 378.000, 91.000],
  ["M9", 378.000, 95.000],
  ["M9", 378.000, 99.000],
  ["M9", 378.000, 103.000],
  ["M9", 370.000, 87.000],
  ["M9", 370.000, 91.000],
  ["M9", 370.000, 95.000],
  ["M9", 370.000, 99.000],
  ["M9", 370.000, 103.000],
  ["M9", 378.000, 137.000],
  ["M9", 378.000, 141.000],
  ["M9", 378.000, 145.000],
  ["M9", 378.000, 149.000],
  ["M9", 378.000, 153.000],
  ["M9", 370.000, 137.000],
  ["M9", 370.000, 141.000],
  ["M9", 370.000, 145.000],
  ["M9", 370.000, 149.000],
  ["M9", 370.000, 153.000],
  ["M9", 426.000, 37.000],
  ["M9", 426.000, 41.000],
  ["M9", 426.000, 45.000],
  ["M9", 426.000, 49.000],
  ["M9", 426.000, 53.000],
  ["M9", 418.000, 37.000],
  ["M9", 418.000, 41.000],
  ["M9", 418.000, 45.000],
  ["M9", 418.000, 49.000],
  ["M9", 418.000, 53.000],
  ["M9", 426.000, 87.000],
  ["M9", 426.000, 91.000],
  ["M9", 426.000, 95.000],
  ["M9", 426.000, 99.000],
  ["M9", 426.000, 103.000],
  ["M9", 418.000, 87.000],
  ["M9", 418.000, 91.000],
  ["M9", 418.000, 95.000],
  ["M9", 418.000, 99.000],
  ["M9", 418.000, 103.000],
  ["M9", 426.000, 137.000],
  ["M9", 426.000, 141.000],
  ["M9", 426.000, 145.000],
  ["M9", 426.000, 149.000],
  ["M9", 426.000, 153.000],
  ["M9", 418.000, 137.000],
  ["M9", 418.000, 141.000],
  ["M9", 418.000, 145.000],
  ["M9", 418.000, 149.000],
  ["M9", 418.000, 153.000],
  ["M9", 482.000, 37.000],
  ["M9", 482.000, 41.000],
  ["M9", 482.000, 45.000],
  ["M9", 482.000, 49.000],
  ["M9", 482.000, 53.000],
  ["M9", 474.000, 37.000],
  ["M9", 474.000, 41.000],
  ["M9", 474.000, 45.000],
  ["M9", 474.000, 49.000],
  ["M9", 474.000, 53.000],
  ["M9", 482.000, 87.000],
  ["M9", 482.000, 91.000],
  ["M9", 482.000, 95.000],
  ["M9", 482.000, 99.000],
  ["M9", 482.000, 103.000],
  ["M9", 474.000, 87.000],
  ["M9", 474.000, 91.000],
  ["M9", 474.000, 95.000],
  ["M9", 474.000, 99.000],
  ["M9", 474.000, 103.000],
  ["M9", 482.000, 137.000],
  ["M9", 482.000, 141.000],
  ["M9", 482.000, 145.000],
  ["M9", 482.000, 149.000],
  ["M9", 482.000, 153.000],
  ["M9", 474.000, 137.000],
  ["M9", 474.000, 141.000],
  ["M9", 474.000, 145.000],
  ["M9", 474.000, 149.000],
  ["M9", 474.000, 153.000],
  ["M9", 530.000, 37.000],
  ["M9", 530.000, 41.000],
  ["M9", 530.000, 45.000],
  ["M9", 530.000, 49.000],
  ["M9", 530.000, 53.000],
  ["M9", 522.000, 37.000],
  ["M9", 522.000, 41.000],
  ["M9", 522.000, 45.000],
  ["M9", 522.000, 49.000],
  ["M9", 522.000, 53.000],
  ["M9", 530.000, 87.000],
  ["M9", 530.000, 91.000],
  ["M9", 530.000, 95.000],
  ["M9", 530.000, 99.000],
  ["M9", 530.000, 103.000],
  ["M9", 522.000, 87.000],
  ["M9", 522.000, 91.000],
  ["M9", 522.000, 95.000],
  ["M9", 522.000, 99.000],
  ["M9", 522.000, 103.000],
  ["M9", 530.000, 137.000],
  ["M9", 530.000, 141.000],
  ["M9", 530.000, 145.000],
  ["M9", 530.000, 149.000],
  ["M9", 530.000, 153.000],
  ["M9", 522.000, 137.000],
  ["M9", 522.000, 141.000],
  ["M9", 522.000, 145.000],
  ["M9", 522.000, 149.000],
  ["M9", 522.000, 153.000],
  ["M9", 578.000, 37.000],
  ["M9", 578.000, 41.000],
  ["M9", 578.000, 45.000],
  ["M9", 578.000, 49.000],
  ["M9", 578.000, 53.000],
  ["M9", 570.000, 37.000],
  ["M9", 570.000, 41.000],
  ["M9", 570.000, 45.000],
  ["M9", 570.000, 49.000],
  ["M9", 570.000, 53.000],
  ["M9", 578.000, 87.000],
  ["M9", 578.000, 91.000],
  ["M9", 578.000, 95.000],
  ["M9", 578.000, 99.000],
  ["M9", 578.000, 103.000],
  ["M9", 570.000, 87.000],
  ["M9", 570.000, 91.000],
  ["M9", 570.000, 95.000],
  ["M9", 570.000, 99.000],
  ["M9", 570.000, 103.000],
  ["M9", 578.000, 137.000],
  ["M9", 578.000, 141.000],
  ["M9", 578.000, 145.000],
  ["M9", 578.000, 149.000],
  ["M9", 578.000, 153.000],
  ["M9", 570.000, 137.000],
  ["M9", 570.000, 141.000],
  ["M9", 570.000, 145.000],
  ["M9", 570.000, 149.000],
  ["M9", 570.000, 153.000],
  ["M9", 626.000, 37.000],
  ["M9", 626.000, 41.000],
  ["M9", 626.000, 45.000],
  ["M9", 626.000, 49.000],
  ["M9", 626.000, 53.000],
  ["M9", 618.000, 37.000],
  ["M9", 618.000, 41.000],
  ["M9", 618.000, 45.000],
  ["M9", 618.000, 49.000],
  ["M9", 618.000, 53.000],
  ["M9", 626.000, 87.000],
  ["M9", 626.000, 91.000],
  ["M9", 626.000, 95.000],
  ["M9", 626.000, 99.000],
  ["M9", 626.000, 103.000],
  ["M9", 618.000, 87.000],
  ["M9", 618.000, 91.000],
  ["M9", 618.000, 95.000],
  ["M9", 618.000, 99.000],
  ["M9", 618.000, 103.000],
  ["M9", 626.000, 137.000],
  ["M9", 626.000, 141.000],
  ["M9", 626.000, 145.000],
  ["M9", 626.000, 149.000],
  ["M9", 626.000, 153.000],
  ["M9", 618.000, 137.000],
  ["M9", 618.000, 141.000],
  ["M9", 618.000, 145.000],
  ["M9", 618.000, 149.000],
  ["M9", 618.000, 153.000],
  ["M9", 682.000, 37.000],
  ["M9", 682.000, 41.000],
  ["M9", 682.000, 45.000],
  ["M9", 682.000, 49.000],
  ["M9", 682.000, 53.000],
  ["M9", 674.000, 37.000],
  ["M9", 674.000, 41.000],
  ["M9", 674.000, 45.000],
  ["M9", 674.000, 49.000],
  ["M9", 674.000, 53.000],
  ["M9", 682.000, 87.000],
  ["M9", 682.000, 91.000],
  ["M9", 682.000, 95.000],
  ["M9", 682.000, 99.000],
  ["M9", 682.000, 103.000],
  ["M9", 674.000, 87.000],
  ["M9", 674.000, 91.000],
  ["M9", 674.000, 95.000],
  ["M9", 674.000, 99.000],
  ["M9", 674.000, 103.000],
  ["M9", 682.000, 137.000],
  ["M9", 682.000, 141.000],
  ["M9", 682.000, 145.000],
  ["M9", 682.000, 149.000],
  ["M9", 682.000, 153.000],
  ["M9", 674.000, 137.000],
  ["M9", 674.000, 141.000],
  ["M9", 674.000, 145.000],
  ["M9", 674.000, 149.000],
  ["M9", 674.000, 153.000],
  ["M9", 730.000, 37.000],
  ["M9", 730.000, 41.000],
  ["M9", 730.000, 45.000],
  ["M9", 730.000, 49.000],
  ["M9", 730.000, 53.000],
  ["M9", 722.000, 37.000],
  ["M9", 722.000, 41.000],
  ["M9", 722.000, 45.000],
  ["M9", 722.000, 49.000],
  ["M9", 722.000, 53.000],
  ["M9", 730.000, 87.000],
  ["M9", 730.000, 91.000],
  ["M9", 730.000, 95.000],
  ["M9", 730.000, 99.000],
  ["M9", 730.000, 103.000],
  ["M9", 722.000, 87.000],
  ["M9", 722.000, 91.000],
  ["M9", 722.000, 95.000],
  ["M9", 722.000, 99.000],
  ["M9", 722.000, 103.000],
  ["M9", 730.000, 137.000],
  ["M9", 730.000, 141.000],
  ["M9", 730.000, 145.000],
  ["M9", 730.000, 149.000],
  ["M9", 730.000, 153.000],
  ["M9", 722.000, 137.000],
  ["M9", 722.000, 141.000],
  ["M9", 722.000, 145.000],
  ["M9", 722.000, 149.000],
  ["M9", 722.000, 153.000],
  ["M9", 778.000, 37.000],
  ["M9", 778.000, 41.000],
  ["M9", 778.000, 45.000],
  ["M9", 778.000, 49.000],
  ["M9", 778.000, 53.000],
  ["M9", 770.000, 37.000],
  ["M9", 770.000, 41.000],
  ["M9", 770.000, 45.000],
  ["M9", 770.000, 49.000],
  ["M9", 770.000, 53.000],
  ["M9", 778.000, 87.000],
  ["M9", 778.000, 91.000],
  ["M9", 778.000, 95.000],
  ["M9", 778.000, 99.000],
  ["M9", 778.000, 103.000],
  ["M9", 770.000, 87.000],
  ["M9", 770.000, 91.000],
  ["M9", 770.000, 95.000],
  ["M9", 770.000, 99.000],
  ["M9", 770.000, 103.000],
  ["M9", 778.000, 137.000],
  ["M9", 778.000, 141.000],
  ["M9", 778.000, 145.000],
  ["M9", 778.000, 149.000],
  ["M9", 778.000, 153.000],
  ["M9", 770.000, 137.000],
  ["M9", 770.000, 141.000],
  ["M9", 770.000, 145.000],
  ["M9", 770.000, 149.000],
  ["M9", 770.000, 153.000],
  ["M9", 826.000, 37.000],
  ["M9", 826.000, 41.000],
  ["M9", 826.000, 45.000],
  ["M9", 826.000, 49.000],
  ["M9", 826.000, 53.000],
  ["M9", 818.000, 37.000],
  ["M9", 818.000, 41.000],
  ["M9", 818.000, 45.000],
  ["M9", 818.000, 49.000],
  ["M9", 818.000, 53.000],
  ["M9", 826.000, 87.000],
  ["M9", 826.000, 91.000],
  ["M9", 826.000, 95.000],
  ["M9", 826.000, 99.000],
  ["M9", 826.000, 103.000],
  ["M9", 818.000, 87.000],
  ["M9", 818.000, 91.000],
  ["M9", 818.000, 95.000],
  ["M9", 818.000, 99.000],
  ["M9", 818.000, 103.000],
  ["M9", 826.000, 137.000],
  ["M9", 826.000, 141.000],
  ["M9", 826.000, 145.000],
  ["M9", 826.000, 149.000],
  ["M9", 826.000, 153.000],
  ["M9", 818.000, 137.000],
  ["M9", 818.000, 141.000],
  ["M9", 818.000, 145.000],
  ["M9", 818.000, 149.000],
  ["M9", 818.000, 153.000],
  ["M9", 882.000, 37.000],
  ["M9", 882.000, 41.000],
  ["M9", 882.000, 45.000],
  ["M9", 882.000, 49.000],
  ["M9", 882.000, 53.000],
  ["M9", 874.000, 37.000],
  ["M9", 874.000, 41.000],
  ["M9", 874.000, 45.000],
  ["M9", 874.000, 49.000],
  ["M9", 874.000, 53.000],
  ["M9", 882.000, 87.000],
  ["M9", 882.000, 91.000],
  ["M9", 882.000, 95.000],
  ["M9", 882.000, 99.000],
  ["M9", 882.000, 103.000],
  ["M9", 874.000, 87.000],
  ["M9", 874.000, 91.000],
  ["M9", 874.000, 95.000],
  ["M9", 874.000, 99.000],
  ["M9", 874.000, 103.000],
  ["M9", 882.000, 137.000],
  ["M9", 882.000, 141.000],
  ["M9", 882.000, 145.000],
  ["M9", 882.000, 149.000],
  ["M9", 882.000, 153.000],
  ["M9", 874.000, 137.000],
  ["M9", 874.000, 141.000],
  ["M9", 874.000, 145.000],
  ["M9", 874.000, 149.000],
  ["M9", 874.000, 153.000],
  ["M9", 930.000, 37.000],
  ["M9", 930.000, 41.000],
  ["M9", 930.000, 45.000],
  ["M9", 930.000, 49.000],
  ["M9", 930.000, 53.000],
  ["M9", 922.000, 37.000],
  ["M9", 922.000, 41.000],
  ["M9", 922.000, 45.000],
  ["M9", 922.000, 49.000],
  ["M9", 922.000, 53.000],
  ["M9", 930.000, 87.000],
  ["M9", 930.000, 91.000],
  ["M9", 930.000, 95.000],
  ["M9", 930.000, 99.000],
  ["M9", 930.000, 103.000],
  ["M9", 922.000, 87.000],
  ["M9", 922.000, 91.000],
  ["M9", 922.000, 95.000],
  ["M9", 922.000, 99.000],
  ["M9", 922.000, 103.000],
  ["M9", 930.000, 137.000],
  ["M9", 930.000, 141.000],
  ["M9", 930.000, 145.000],
  ["M9", 930.000, 149.000],
  ["M9", 930.000, 153.000],
  ["M9", 922.000, 137.000],
  ["M9", 922.000, 141.000],
  ["M9", 922.000, 145.000],
  ["M9", 922.000, 149.000],
  ["M9", 922.000, 153.000],
  ["M9", 978.000, 37.000],
  ["M9", 978.000, 41.000],
  ["M9", 978.000, 45.000],
  ["M9", 978.000, 49.000],
  ["M9", 978.000, 53.000],
  ["M9", 970.000, 37.000],
  ["M9", 970.000, 41.000],
  ["M9", 970.000, 45.000],
  ["M9", 970.000, 49.000],
  ["M9", 970.000, 53.000],
  ["M9", 978.000, 87.000],
  ["M9", 978.000, 91.000],
  ["M9", 978.000, 95.000],
  ["M9", 978.000, 99.000],
  ["M9", 978.000, 103.000],
  ["M9", 970.000, 87.000],
  ["M9", 970.000, 91.000],
  ["M9", 970.000, 95.000],
  ["M9", 970.000, 99.000],
  ["M9", 970.000, 103.000],
  ["M9", 978.000, 137.000],
  ["M9", 978.000, 141.000],
  ["M9", 978.000, 145.000],
  ["M9", 978.000, 149.000],
  ["M9", 978.000, 153.000],
  ["M9", 970.000, 137.000],
  ["M9", 970.000, 141.000],
  ["M9", 970.000, 145.000],
  ["M9", 970.000, 149.000],
  ["M9", 970.000, 153.000],
  ["M9", 1026.000, 37.000],
  ["M9", 1026.000, 41.000],
  ["M9", 1026.000, 45.000],
  ["M9", 1026.000, 49.000],
  ["M9", 1026.000, 53.000],
  ["M9", 1018.000, 37.000],
  ["M9", 1018.000, 41.000],
  ["M9", 1018.000, 45.000],
  ["M9", 1018.000, 49.000],
  ["M9", 1018.000, 53.000],
  ["M9", 1026.000, 87.000],
  ["M9", 1026.000, 91.000],
  ["M9", 1026.000, 95.000],
  ["M9", 1026.000, 99.000],
  ["M9", 1026.000, 103.000],
  ["M9", 1018.000, 87.000],
  ["M9", 1018.000, 91.000],
  ["M9", 1018.000, 95.000],
  ["M9", 1018.000, 99.000],
  ["M9", 1018.000, 103.000],
  ["M9", 1026.000, 137.000],
  ["M9", 1026.000, 141.000],
  ["M9", 1026.000, 145.000],
  ["M9", 1026.000, 149.000],
  ["M9", 1026.000, 153.000],
  ["M9", 1018.000, 137.000],
  ["M9", 1018.000, 141.000],
  ["M9", 1018.000, 145.000],
  ["M9", 1018.000, 149.000],
  ["M9", 1018.000, 153.000],
  ["M9", 1082.000, 37.000],
  ["M9", 1082.000, 41.000],
  ["M9", 1082.000, 45.000],
  ["M9", 1082.000, 49.000],
  ["M9", 1082.000, 53.000],
  ["M9", 1074.000, 37.000],
  ["M9", 1074.000, 41.000],
  ["M9", 1074.000, 45.000],
  ["M9", 1074.000, 49.000],
  ["M9", 1074.000, 53.000],
  ["M9", 1082.000, 87.000],
  ["M9", 1082.000, 91.000],
  ["M9", 1082.000, 95.000],
  ["M9", 1082.000, 99.000],
  ["M9", 1082.000, 103.000],
  ["M9", 1074.000, 87.000],
  ["M9", 1074.000, 91.000],
  ["M9", 1074.000, 95.000],
  ["M9", 1074.000, 99.000],
  ["M9", 1074.000, 103.000],
  ["M9", 1082.000, 137.000],
  ["M9", 1082.000, 141.000],
  ["M9", 1082.000, 145.000],
  ["M9", 1082.000, 149.000],
  ["M9", 1082.000, 153.000],
  ["M9", 1074.000, 137.000],
  ["M9", 1074.000, 141.000],
  ["M9", 1074.000, 145.000],
  ["M9", 1074.000, 149.000],
  ["M9", 1074.000, 153.000]
]
sources.VSS = [
  ["M9", 54.000, 12.000],
  ["M9", 54.000, 16.000],
  ["M9", 54.000, 20.000],
  ["M9", 54.000, 24.000],
  ["M9", 54.000, 28.000],
  ["M9", 46.000, 12.000],
  ["M9", 46.000, 16.000],
  ["M9", 46.000, 20.000],
  ["M9", 46.000, 24.000],
  ["M9", 46.000, 28.000],
  ["M9", 54.000, 62.000],
  ["M9", 54.000, 66.000],
  ["M9", 54.000, 70.000],
  ["M9", 54.000, 74.000],
  ["M9", 54.000, 78.000],
  ["M9", 46.000, 62.000],
  ["M9", 46.000, 66.000],
  ["M9", 46.000, 70.000],
  ["M9", 46.000, 74.000],
  ["M9", 46.000, 78.000],
  ["M9", 54.000, 112.000],
  ["M9", 54.000, 116.000],
  ["M9", 54.000, 120.000],
  ["M9", 54.000, 124.000],
  ["M9", 54.000, 128.000],
  ["M9", 46.000, 112.000],
  ["M9", 46.000, 116.000],
  ["M9", 46.000, 120.000],
  ["M9", 46.000, 124.000],
  ["M9", 46.000, 128.000],
  ["M9", 54.000, 162.000],
  ["M9", 54.000, 166.000],
  ["M9", 54.000, 170.000],
  ["M9", 54.000, 174.000],
  ["M9", 46.000, 162.000],
  ["M9", 46.000, 166.000],
  ["M9", 46.000, 170.000],
  ["M9", 46.000, 174.000],
  ["M9", 102.000, 12.000],
  ["M9", 102.000, 16.000],
  ["M9", 102.000, 20.000],
  ["M9", 102.000, 24.000],
  ["M9", 102.000, 28.000],
  ["M9", 94.000, 12.000],
  ["M9", 94.000, 16.000],
  ["M9", 94.000, 20.000],
  ["M9", 94.000, 24.000],
  ["M9", 94.000, 28.000],
  ["M9", 102.000, 62.000],
  ["M9", 102.000, 66.000],
  ["M9", 102.000, 70.000],
  ["M9", 102.000, 74.000],
  ["M9", 102.000, 78.000],
  ["M9", 94.000, 62.000],
  ["M9", 94.000, 66.000],
  ["M9", 94.000, 70.000],
  ["M9", 94.000, 74.000],
  ["M9", 94.000, 78.000],
  ["M9", 102.000, 112.000],
  ["M9", 102.000, 116.000],
  ["M9", 102.000, 120.000],
  ["M9", 102.000, 124.000],
  ["M9", 102.000, 128.000],
  ["M9", 94.000, 112.000],
  ["M9", 94.000, 116.000],
  ["M9", 94.000, 120.000],
  ["M9", 94.000, 124.000],
  ["M9", 94.000, 128.000],
  ["M9", 102.000, 162.000],
  ["M9", 102.000, 166.000],
  ["M9", 102.000, 170.000],
  ["M9", 102.000, 174.000],
  ["M9", 94.000, 162.000],
  ["M9", 94.000, 166.000],
  ["M9", 94.000, 170.000],
  ["M9", 94.000, 174.000],
  ["M9", 157.500, 12.000],
  ["M9", 157.500, 16.000],
  ["M9", 157.500, 20.000],
  ["M9", 157.500, 24.000],
  ["M9", 157.500, 28.000],
  ["M9", 150.000, 12.000],
  ["M9", 150.000, 16.000],
  ["M9", 150.000, 20.000],
  ["M9", 150.000, 24.000],
  ["M9", 150.000, 28.000],
  ["M9", 142.500, 12.000],
  ["M9", 142.500, 16.000],
  ["M9", 142.500, 20.000],
  ["M9", 142.500, 24.000],
  ["M9", 142.500, 28.000],
  ["M9", 157.500, 62.000],
  ["M9", 157.500, 66.000],
  ["M9", 157.500, 70.000],
  ["M9", 157.500, 74.000],
  ["M9", 157.500, 78.000],
  ["M9", 150.000, 62.000],
  ["M9", 150.000, 66.000],
  ["M9", 150.000, 70.000],
  ["M9", 150.000, 74.000],
  ["M9", 150.000, 78.000],
  ["M9", 142.500, 62.000],
  ["M9", 142.500, 66.000],
  ["M9", 142.500, 70.000],
  ["M9", 142.500, 74.000],
  ["M9", 142.500, 78.000],
  ["M9", 157.500, 112.000],
  ["M9", 157.500, 116.000],
  ["M9", 157.500, 120.000],
  ["M9", 157.500, 124.000],
  ["M9", 157.500, 128.000],
  ["M9", 150.000, 112.000],
  ["M9", 150.000, 116.000],
  ["M9", 150.000, 120.000],
  ["M9", 150.000, 124.000],
  ["M9", 150.000, 128.000],
  ["M9", 142.500, 112.000],
  ["M9", 142.500, 116.000],
  ["M9", 142.500, 120.000],
  ["M9", 142.500, 124.000],
  ["M9", 142.500, 128.000],
  ["M9", 157.500, 162.000],
  ["M9", 157.500, 166.000],
  ["M9", 157.500, 170.000],
  ["M9", 157.500, 174.000],
  ["M9", 150.000, 162.000],
  ["M9", 150.000, 166.000],
  ["M9", 150.000, 170.000],
  ["M9", 150.000, 174.000],
  ["M9", 142.500, 162.000],
  ["M9", 142.500, 166.000],
  ["M9", 142.500, 170.000],
  ["M9", 142.500, 174.000],
  ["M9", 206.000, 12.000],
  ["M9", 206.000, 16.000],
  ["M9", 206.000, 20.000],
  ["M9", 206.000, 24.000],
  ["M9", 206.000, 28.000],
  ["M9", 198.000, 12.000],
  ["M9", 198.000, 16.000],
  ["M9", 198.000, 20.000],
  ["M9", 198.000, 24.000],
  ["M9", 198.000, 28.000],
  ["M9", 206.000, 62.000],
  ["M9", 206.000, 66.000],
  ["M9", 206.000, 70.000],
  ["M9", 206.000, 74.000],
  ["M9", 206.000, 78.000],
  ["M9", 198.000, 62.000],
  ["M9", 198.000, 66.000],
  ["M9", 198.000, 70.000],
  ["M9", 198.000, 74.000],
  ["M9", 198.000, 78.000],
  ["M9", 206.000, 112.000],
  ["M9", 206.000, 116.000],
  ["M9", 206.000, 120.000],
  ["M9", 206.000, 124.000],
  ["M9", 206.000, 128.000],
  ["M9", 198.000, 112.000],
  ["M9", 198.000, 116.000],
  ["M9", 198.000, 120.000],
  ["M9", 198.000, 124.000],
  ["M9", 198.000, 128.000],
  ["M9", 206.000, 162.000],
  ["M9", 206.000, 166.000],
  ["M9", 206.000, 170.000],
  ["M9", 206.000, 174.000],
  ["M9", 198.000, 162.000],
  ["M9", 198.000, 166.000],
  ["M9", 198.000, 170.000],
  ["M9", 198.000, 174.000],
  ["M9", 254.000, 12.000],
  ["M9", 254.000, 16.000],
  ["M9", 254.000, 20.000],
  ["M9", 254.000, 24.000],
  ["M9", 254.000, 28.000],
  ["M9", 246.000, 12.000],
  ["M9", 246.000, 16.000],
  ["M9", 246.000, 20.000],
  ["M9", 246.000, 24.000],
  ["M9", 246.000, 28.000],
  ["M9", 254.000, 62.000],
  ["M9", 254.000, 66.000],
  ["M9", 254.000, 70.000],
  ["M9", 254.000, 74.000],
  ["M9", 254.000, 78.000],
  ["M9", 246.000, 62.000],
  ["M9", 246.000, 66.000],
  ["M9", 246.000, 70.000],
  ["M9", 246.000, 74.000],
  ["M9", 246.000, 78.000],
  ["M9", 254.000, 112.000],
  ["M9", 254.000, 116.000],
  ["M9", 254.000, 120.000],
  ["M9", 254.000, 124.000],
  ["M9", 254.000, 128.000],
  ["M9", 246.000, 112.000],
  ["M9", 246.000, 116.000],
  ["M9", 246.000, 120.000],
  ["M9", 246.000, 124.000],
  ["M9", 246.000, 128.000],
  ["M9", 254.000, 162.000],
  ["M9", 254.000, 166.000],
  ["M9", 254.000, 170.000],
  ["M9", 254.000, 174.000],
  ["M9", 246.000, 162.000],
  ["M9", 246.000, 166.000],
  ["M9", 246.000, 170.000],
  ["M9", 246.000, 174.000],
  ["M9", 302.000, 12.000],
  ["M9", 302.000, 16.000],
  ["M9", 302.000, 20.000],
  ["M9", 302.000, 24.000],
  ["M9", 302.000, 28.000],
  ["M9", 294.000, 12.000],
  ["M9", 294.000, 16.000],
  ["M9", 294.000, 20.000],
  ["M9", 294.000, 24.000],
  ["M9", 294.000, 28.000],
  ["M9", 302.000, 62.000],
  ["M9", 302.000, 66.000],
  ["M9", 302.000, 70.000],
  ["M9", 302.000, 74.000],
  ["M9", 302.000, 78.000],
  ["M9", 294.000, 62.000],
  ["M9", 294.000, 66.000],
  ["M9", 294.000, 70.000],
  ["M9", 294.000, 74.000],
  ["M9", 294.000, 78.000],
  ["M9", 302.000, 112.000],
  ["M9", 302.000, 116.000],
  ["M9", 302.000, 120.000],
  ["M9", 302.000, 124.000],
  ["M9", 302.000, 128.000],
  ["M9", 294.000, 112.000],
  ["M9", 294.000, 116.000],
  ["M9", 294.000, 120.000],
  ["M9", 294.000, 124.000],
  ["M9", 294.000, 128.000],
  ["M9", 302.000, 162.000],
  ["M9", 302.000, 166.000],
  ["M9", 302.000, 170.000],
  ["M9", 302.000, 174.000],
  ["M9", 294.000, 162.000],
  ["M9", 294.000, 166.000],
  ["M9", 294.000, 170.000],
  ["M9", 294.000, 174.000],
  ["M9", 357.500, 12.000],
  ["M9", 357.500, 16.000],
  ["M9", 357.500, 20.000],
  ["M9", 357.500, 24.000],
  ["M9", 357.500, 28.000],
  ["M9", 350.000, 12.000],
  ["M9", 350.000, 16.000],
  ["M9", 350.000, 20.000],
  ["M9", 350.000, 24.000],
  ["M9", 350.000, 28.000],
  ["M9", 342.500, 12.000],
  ["M9", 342.500, 16.000],
  ["M9", 342.500, 20.000],
  ["M9", 342.500, 24.000],
  ["M9", 342.500, 28.000],
  ["M9", 357.500, 62.000],
  ["M9", 357.500, 66.000],
  ["M9", 357.500, 70.000],
  ["M9", 357.500, 74.000],
  ["M9", 357.500, 78.000],
  ["M9", 350.000, 62.000],
  ["M9", 350.000, 66.000],
  ["M9", 350.000, 70.000],
  ["M9", 350.000, 74.000],
  ["M9", 350.000, 78.000],
  ["M9", 342.500, 62.000],
  ["M9", 342.500, 66.000],
  ["M9", 342.500, 70.000],
  ["M9", 342.500, 74.000],
  ["M9", 342.500, 78.000],
  ["M9", 357.500, 112.000],
  ["M9", 357.500, 116.000],
  ["M9", 357.500, 120.000],
  ["M9", 357.500, 124.000],
  ["M9", 357.500, 128.000],
  ["M9", 350.000, 112.000],
  ["M9", 350.000, 116.000],
  ["M9", 350.000, 120.000],
  ["M9", 350.000, 124.000],
  ["M9", 350.000, 128.000],
  ["M9", 342.500, 112.000],
  ["M9", 342.500, 116.000],
  ["M9", 342.500, 120.000],
  ["M9", 342.500, 124.000],
  ["M9", 342.500, 128.000],
  ["M9", 357.500, 162.000],
  ["M9", 357.500, 166.000],
  ["M9", 357.500, 170.000],
  ["M9", 357.500, 174.000],
  ["M9", 350.000, 162.000],
  ["M9", 350.000, 166.000],
  ["M9", 350.000, 170.000],
  ["M9", 350.000, 174.000],
  ["M9", 342.500, 162.000],
  ["M9", 342.500, 166.000],
  ["M9", 342.500, 170.000],
  ["M9", 342.500, 174.000],
  ["M9", 406.000, 12.000],
  ["M9", 406.000, 16.000],
  ["M9", 406.000, 20.000],
  ["M9", 406.000, 24.000],
  ["M9", 406.000, 28.000],
  ["M9", 398.000, 12.000],
  ["M9", 398.000, 16.000],
  ["M9", 398.000, 20.000],
  ["M9", 398.000, 24.000],
  ["M9", 398.000, 28.000],
  ["M9", 406.000, 62.000],
  ["M9", 406.000, 66.000],
  ["M9", 406.000, 70.000],
  ["M9", 406.000, 74.000],
  ["M9", 406.000, 78.000],
  ["M9", 398.000, 62.000],
  ["M9", 398.000, 66.000],
  ["M9", 398.000, 70.000],
  ["M9", 398.000, 74.000],
  ["M9", 398.000, 78.000],
  ["M9", 406.000, 112.000],
  ["M9", 406.000, 116.000],
  ["M9", 406.000, 120.000],
  ["M9", 406.000, 124.000],
  ["M9", 406.000, 128.000],
  ["M9", 398.000, 112.000],
  ["M9", 398.000, 116.000],
  ["M9", 398.000, 120.000],
  ["M9", 398.000, 124.000],
  ["M9", 398.000, 128.000],
  ["M9", 406.000, 162.000],
  ["M9", 406.000, 166.000],
  ["M9", 406.000, 170.000],
  ["M9", 406.000, 174.000],
  ["M9", 398.000, 162.000],
  ["M9", 398.000, 166.000],
  ["M9", 398.000, 170.000],
  ["M9", 398.000, 174.000],
  ["M9", 454.000, 12.000],
  ["M9", 454.000, 16.000],
  ["M9", 454.000, 20.000],
  ["M9", 454.000, 24.000],
  ["M9", 454.000, 28.000],
  ["M9", 446.000, 12.000],
  ["M9", 446.000, 16.000],
  ["M9", 446.000, 20.000],
  ["M9", 446.000, 24.000],
  ["M9", 446.000, 28.000],
  ["M9", 454.000, 62.000],
  ["M9", 454.000, 66.000],
  ["M9", 454.000, 70.000],
  ["M9", 454.000, 74.000],
  ["M9", 454.000, 78.000],
  ["M9", 446.000, 62.000],
  ["M9", 446.000, 66.000],
  ["M9", 446.000, 70.000],
  ["M9", 446.000, 74.000],
  ["M9", 446.000, 78.000],
  ["M9", 454.000, 112.000],
  ["M9", 454.000, 116.000],
  ["M9", 454.000, 120.000],
  ["M9", 454.000, 124.000],
  ["M9", 454.000, 128.000],
  ["M9", 446.000, 112.000],
  ["M9", 446.000, 116.000],
  ["M9", 446.000, 120.000],
  ["M9", 446.000, 124.000],
  ["M9", 446.000, 128.000],
  ["M9", 454.000, 162.000],
  ["M9", 454.000, 166.000],
  ["M9", 454.000, 170.000],
  ["M9", 454.000, 174.000],
  ["M9", 446.000, 162.000],
  ["M9", 446.000, 166.000],
  ["M9", 446.000, 170.000],
  ["M9", 446.000, 174.000],
  ["M9", 502.000, 12.000],
  ["M9", 502.000, 16.000],
  ["M9", 502.000, 20.000],
  ["M9", 502.000, 24.000],
  ["M9", 502.000, 28.000],
  ["M9", 494.000, 12.000],
  ["M9", 494.000, 16.000],
  ["M9", 494.000, 20.000],
  ["M9", 494.000, 24.000],
  ["M9", 494.000, 28.000],
  ["M9", 502.000, 62.000],
  ["M9", 502.000, 66.000],
  ["M9", 502.000, 70.000],
  ["M9", 502.000, 74.000],
  ["M9", 502.000, 78.000],
  ["M9", 494.000, 62.000],
  ["M9", 494.000, 66.000],
  ["M9", 494.000, 70.000],
  ["M9", 494.000, 74.000],
  ["M9", 494.000, 78.000],
  ["M9", 502.000, 112.000],
  ["M9", 502.000, 116.000],
  ["M9", 502.000, 120.000],
  ["M9", 502.000, 124.000],
  ["M9", 502.000, 128.000],
  ["M9", 494.000, 112.000],
  ["M9", 494.000, 116.000],
  ["M9", 494.000, 120.000],
  ["M9", 494.000, 124.000],
  ["M9", 494.000, 128.000],
  ["M9", 502.000, 162.000],
  ["M9", 502.000, 166.000],
  ["M9", 502.000, 170.000],
  ["M9", 502.000, 174.000],
  ["M9", 494.000, 162.000],
  ["M9", 494.000, 166.000],
  ["M9", 494.000, 170.000],
  ["M9", 494.000, 174.000],
  ["M9", 557.500, 12.000],
  ["M9", 557.500, 16.000],
  ["M9", 557.500, 20.000],
  ["M9", 557.500, 24.000],
  ["M9", 557.500, 28.000],
  ["M9", 550.000, 12.000],
  ["M9", 550.000, 16.000],
  ["M9", 550.000, 20.000],
  ["M9", 550.000, 24.000],
  ["M9", 550.000, 28.000],
  ["M9", 542.500, 12.000],
  ["M9", 542.500, 16.000],
  ["M9", 542.500, 20.000],
  ["M9", 542.500, 24.000],
  ["M9", 542.500, 28.000],
  ["M9", 557.500, 62.000],
  ["M9", 557.500, 66.000],
  ["M9", 557.500, 70.000],
  ["M9", 557.500, 74.000],
  ["M9", 557.500, 78.000],
  ["M9", 550.000, 62.000],
  ["M9", 550.000, 66.000],
  ["M9", 550.000, 70.000],
  ["M9", 550.000, 74.000],
  ["M9", 550.000, 78.000],
  ["M9", 542.500, 62.000],
  ["M9", 542.500, 66.000],
  ["M9", 542.500, 70.000],
  ["M9", 542.500, 74.000],
  ["M9", 542.500, 78.000],
  ["M9", 557.500, 112.000],
  ["M9", 557.500, 116.000],
  ["M9", 557.500, 120.000],
  ["M9", 557.500, 124.000],
  ["M9", 557.500, 128.000],
  ["M9", 550.000, 112.000],
  ["M9", 550.000, 116.000],
  ["M9", 550.000, 120.000],
  ["M9", 550.000, 124.000],
  ["M9", 550.000, 128.000],
  ["M9", 542.500, 112.000],
  ["M9", 542.500, 116.000],
  ["M9", 542.500, 120.000],
  ["M9", 542.500, 124.000],
  ["M9", 542.500, 128.000],
  ["M9", 557.500, 162.000],
  ["M9", 557.500, 166.000],
  ["M9", 557.500, 170.000],
  ["M9", 557.500, 174.000],
  ["M9", 550.000, 162.000],
  ["M9", 550.000, 166.000],
  ["M9", 550.000, 170.000],
  ["M9", 550.000, 174.000],
  ["M9", 542.500, 162.000],
  ["M9", 542.500, 166.000],
  ["M9", 542.500, 170.000],
  ["M9", 542.500, 174.000],
  ["M9", 606.000, 12.000],
  ["M9", 606.000, 16.000],
  ["M9", 606.000, 20.000],
  ["M9", 606.000, 24.000],
  ["M9", 606.000, 28.000],
  ["M9", 598.000, 12.000],
  ["M9", 598.000, 16.000],
  ["M9", 598.000, 20.000],
  ["M9", 598.000, 24.000],
  ["M9", 598.000, 28.000],
  ["M9", 606.000, 62.000],
  ["M9", 606.000, 66.000],
  ["M9", 606.000, 70.000],
  ["M9", 606.000, 74.000],
  ["M9", 606.000, 78.000],
  ["M9", 598.000, 62.000],
  ["M9", 598.000, 66.000],
  ["M9", 598.000, 70.000],
  ["M9", 598.000, 74.000],
  ["M9", 598.000, 78.000],
  ["M9", 606.000, 112.000],
  ["M9", 606.000, 116.000],
  ["M9", 606.000, 120.000],
  ["M9", 606.000, 124.000],
  ["M9", 606.000, 128.000],
  ["M9", 598.000, 112.000],
  ["M9", 598.000, 116.000],
  ["M9", 598.000, 120.000],
  ["M9", 598.000, 124.000],
  ["M9", 598.000, 128.000],
  ["M9", 606.000, 162.000],
  ["M9", 606.000, 166.000],
  ["M9", 606.000, 170.000],
  ["M9", 606.000, 174.000],
  ["M9", 598.000, 162.000],
  ["M9", 598.000, 166.000],
  ["M9", 598.000, 170.000],
  ["M9", 598.000, 174.000],
  ["M9", 654.000, 12.000],
  ["M9", 654.000, 16.000],
  ["M9", 654.000, 20.000],
  ["M9", 654.000, 24.000],
  ["M9", 654.000, 28.000],
  ["M9", 646.000, 12.000],
  ["M9", 646.000, 16.000],
  ["M9", 646.000, 20.000],
  ["M9", 646.000, 24.000],
  ["M9", 646.000, 28.000],
  ["M9", 654.000, 62.000],
  ["M9", 654.000, 66.000],
  ["M9", 654.000, 70.000],
  ["M9", 654.000, 74.000],
  ["M9", 654.000, 78.000],
  ["M9", 646.000, 62.000],
  ["M9", 646.000, 66.000],
  ["M9", 646.000, 70.000],
  ["M9", 646.000, 74.000],
  ["M9", 646.000, 78.000],
  ["M9", 654.000, 112.000],
  ["M9", 654.000, 116.000],
  ["M9", 654.000, 120.000],
  ["M9", 654.000, 124.000],
  ["M9", 654.000, 128.000],
  ["M9", 646.000, 112.000],
  ["M9", 646.000, 116.000],
  ["M9", 646.000, 120.000],
  ["M9", 646.000, 124.000],
  ["M9", 646.000, 128.000],
  ["M9", 654.000, 162.000],
  ["M9", 654.000, 166.000],
  ["M9", 654.000, 170.000],
  ["M9", 654.000, 174.000],
  ["M9", 646.000, 162.000],
  ["M9", 646.000, 166.000],
  ["M9", 646.000, 170.000],
  ["M9", 646.000, 174.000],
  ["M9", 702.000, 12.000],
  ["M9", 702.000, 16.000],
  ["M9", 702.000, 20.000],
  ["M9", 702.000, 24.000],
  ["M9", 702.000, 28.000],
  ["M9", 694.000, 12.000],
  ["M9", 694.000, 16.000],
  ["M9", 694.000, 20.000],
  ["M9", 694.000, 24.000],
  ["M9", 694.000, 28.000],
  ["M9", 702.000, 62.000],
  ["M9", 702.000, 66.000],
  ["M9", 702.000, 70.000],
  ["M9", 702.000, 74.000],
  ["M9", 702.000, 78.000],
  ["M9", 694.000, 62.000],
  ["M9", 694.000, 66.000],
  ["M9", 694.000, 70.000],
  ["M9", 694.000, 74.000],
  ["M9", 694.000, 78.000],
  ["M9", 702.000, 112.000],
  ["M9", 702.000, 116.000],
  ["M9", 702.000, 120.000],
  ["M9", 702.000, 124.000],
  ["M9", 702.000, 128.000],
  ["M9", 694.000, 112.000],
  ["M9", 694.000, 116.000],
  ["M9", 694.000, 120.000],
  ["M9", 694.000, 124.000],
  ["M9", 694.000, 128.000],
  ["M9", 702.000, 162.000],
  ["M9", 702.000, 166.000],
  ["M9", 702.000, 170.000],
  ["M9", 702.000, 174.000],
  ["M9", 694.000, 162.000],
  ["M9", 694.000, 166.000],
  ["M9", 694.000, 170.000],
  ["M9", 694.000, 174.000],
  ["M9", 757.500, 12.000],
  ["M9", 757.500, 16.000],
  ["M9", 757.500, 20.000],
  ["M9", 757.500, 24.000],
  ["M9", 757.500, 28.000],
  ["M9", 750.000, 12.000],
  ["M9", 750.000, 16.000],
  ["M9", 750.000, 20.000],
  ["M9", 750.000, 24.000],
  ["M9", 750.000, 28.000],
  ["M9", 742.500, 12.000],
  ["M9", 742.500, 16.000],
  ["M9", 742.500, 20.000],
  ["M9", 742.500, 24.000],
  ["M9", 742.500, 28.000],
  ["M9", 757.500, 62.000],
  ["M9", 757.500, 66.000],
  ["M9", 757.500, 70.000],
  ["M9", 757.500, 74.000],
  ["M9", 757.500, 78.000],
  ["M9", 750.000, 62.000],
  ["M9", 750.000, 66.000],
  ["M9", 750.000, 70.000],
  ["M9", 750.000, 74.000],
  ["M9", 750.000, 78.000],
  ["M9", 742.500, 62.000],
  ["M9", 742.500, 66.000],
  ["M9", 742.500, 70.000],
  ["M9", 742.500, 74.000],
  ["M9", 742.500, 78.000],
  ["M9", 757.500, 112.000],
  ["M9", 757.500, 116.000],
  ["M9", 757.500, 120.000],
  ["M9", 757.500, 124.000],
  ["M9", 757.500, 128.000],
  ["M9", 750.000, 112.000],
  ["M9", 750.000, 116.000],
  ["M9", 750.000, 120.000],
  ["M9", 750.000, 124.000],
  ["M9", 750.000, 128.000],
  ["M9", 742.500, 112.000],
  ["M9", 742.500, 116.000],
  ["M9", 742.500, 120.000],
  ["M9", 742.500, 124.000],
  ["M9", 742.500, 128.000],
  ["M9", 757.500, 162.000],
  ["M9", 757.500, 166.000],
  ["M9", 757.500, 170.000],
  ["M9", 757.500, 174.000],
  ["M9", 750.000, 162.000],
  ["M9", 750.000, 166.000],
  ["M9", 750.000, 170.000],
  ["M9", 750.000, 174.000],
  ["M9", 742.500, 162.000],
  ["M9", 742.500, 166.000],
  ["M9", 742.500, 170.000],
  ["M9", 742.500, 174.000],
  ["M9", 806.000, 12.000],
  ["M9", 806.000, 16.000],
  ["M9", 806.000, 20.000],
  ["M9", 806.000, 24.000],
  ["M9", 806.000, 28.000],
  ["M9", 798.000, 12.000],
  ["M9", 798.000, 16.000],
  ["M9", 798.000, 20.000],
  ["M9", 798.000, 24.000],
  ["M9", 798.000, 28.000],
  ["M9", 806.000, 62.000],
  ["M9", 806.000, 66.000],
  ["M9", 806.000, 70.000],
  ["M9", 806.000, 74.000],
  ["M9", 806.000, 78.000],
  ["M9", 798.000, 62.000],
  ["M9", 798.000, 66.000],
  ["M9", 798.000, 70.000],
  ["M9", 798.000, 74.000],
  ["M9", 798.000, 78.000],
  ["M9", 806.000, 112.000],
  ["M9", 806.000, 116.000],
  ["M9", 806.000, 120.000],
  ["M9", 806.000, 124.000],
  ["M9", 806.000, 128.000],
  ["M9", 798.000, 112.000],
  ["M9", 798.000, 116.000],
  ["M9", 798.000, 120.000],
  ["M9", 798.000, 124.000],
  ["M9", 798.000, 128.000],
  ["M9", 806.000, 162.000],
  ["M9", 806.000, 166.000],
  ["M9", 806.000, 170.000],
  ["M9", 806.000, 174.000],
  ["M9", 798.000, 162.000],
  ["M9", 798.000, 166.000],
  ["M9", 798.000, 170.000],
  ["M9", 798.000, 174.000],
  ["M9", 854.000, 12.000],
  ["M9", 854.000, 16.000],
  ["M9", 854.000, 20.000],
  ["M9", 854.000, 24.000],
  ["M9", 854.000, 28.000],
  ["M9", 846.000, 12.000],
  ["M9", 846.000, 16.000],
  ["M9", 846.000, 20.000],
  ["M9", 846.000, 24.000],
  ["M9", 846.000, 28.000],
  ["M9", 854.000, 62.000],
  ["M9", 854.000, 66.000],
  ["M9", 854.000, 70.000],
  ["M9", 854.000, 74.000],
  ["M9", 854.000, 78.000],
  ["M9", 846.000, 62.000],
  ["M9", 846.000, 66.000],
  ["M9", 846.000, 70.000],
  ["M9", 846.000, 74.000],
  ["M9", 846.000, 78.000],
  ["M9", 854.000, 112.000],
  ["M9", 854.000, 116.000],
  ["M9", 854.000, 120.000],
  ["M9", 854.000, 124.000],
  ["M9", 854.000, 128.000],
  ["M9", 846.000, 112.000],
  ["M9", 846.000, 116.000],
  ["M9", 846.000, 120.000],
  ["M9", 846.000, 124.000],
  ["M9", 846.000, 128.000],
  ["M9", 854.000, 162.000],
  ["M9", 854.000, 166.000],
  ["M9", 854.000, 170.000],
  ["M9", 854.000, 174.000],
  ["M9", 846.000, 162.000],
  ["M9", 846.000, 166.000],
  ["M9", 846.000, 170.000],
  ["M9", 846.000, 174.000],
  ["M9", 902.000, 12.000],
  ["M9", 902.000, 16.000],
  ["M9", 902.000, 20.000],
  ["M9", 902.000, 24.000],
  ["M9", 902.000, 28.000],
  ["M9", 894.000, 12.000],
  ["M9", 894.000, 16.000],
  ["M9", 894.000, 20.000],
  ["M9", 894.000, 24.000],
  ["M9", 894.000, 28.000],
  ["M9", 902.000, 62.000],
  ["M9", 902.000, 66.000],
  ["M9", 902.000, 70.000],
  ["M9", 902.000, 74.000],
  ["M9", 902.000, 78.000],
  ["M9", 894.000, 62.000],
  ["M9", 894.000, 66.000],
  ["M9", 894.000, 70.000],
  ["M9", 894.000, 74.000],
  ["M9", 894.000, 78.000],
  ["M9", 902.000, 112.000],
  ["M9", 902.000, 116.000],
  ["M9", 902.000, 120.000],
  ["M9", 902.000, 124.000],
  ["M9", 902.000, 128.000],
  ["M9", 894.000, 112.000],
  ["M9", 894.000, 116.000],
  ["M9", 894.000, 120.000],
  ["M9", 894.000, 124.000],
  ["M9", 894.000, 128.000],
  ["M9", 902.000, 162.000],
  ["M9", 902.000, 166.000],
  ["M9", 902.000, 170.000],
  ["M9", 902.000, 174.000],
  ["M9", 894.000, 162.000],
  ["M9", 894.000, 166.000],
  ["M9", 894.000, 170.000],
  ["M9", 894.000, 174.000],
  ["M9", 957.500, 12.000],
  ["M9", 957.500, 16.000],
  ["M9", 957.500, 20.000],
  ["M9", 957.500, 24.000],
  ["M9", 957.500, 28.000],
  ["M9", 950.000, 12.000],
  ["M9", 950.000, 16.000],
  ["M9", 950.000, 20.000],
  ["M9", 950.000, 24.000],
  ["M9", 950.000, 28.000],
  ["M9", 942.500, 12.000],
  ["M9", 942.500, 16.000],
  ["M9", 942.500, 20.000],
  ["M9", 942.500, 24.000],
  ["M9", 942.500, 28.000],
  ["M9", 957.500, 62.000],
  ["M9", 957.500, 66.000],
  ["M9", 957.500, 70.000],
  ["M9", 957.500, 74.000],
  ["M9", 957.500, 78.000],
  ["M9", 950.000, 62.000],
  ["M9", 950.000, 66.000],
  ["M9", 950.000, 70.000],
  ["M9", 950.000, 74.000],
  ["M9", 950.000, 78.000],
  ["M9", 942.500, 62.000],
  ["M9", 942.500, 66.000],
  ["M9", 942.500, 70.000],
  ["M9", 942.500, 74.000],
  ["M9", 942.500, 78.000],
  ["M9", 957.500, 112.000],
  ["M9", 957.500, 116.000],
  ["M9", 957.500, 120.000],
  ["M9", 957.500, 124.000],
  ["M9", 957.500, 128.000],
  ["M9", 950.000, 112.000],
  ["M9", 950.000, 116.000],
  ["M9", 950.000, 120.000],
  ["M9", 950.000, 124.000],
  ["M9", 950.000, 128.000],
  ["M9", 942.500, 112.000],
  ["M9", 942.500, 116.000],
  ["M9", 942.500, 120.000],
  ["M9", 942.500, 124.000],
  ["M9", 942.500, 128.000],
  ["M9", 957.500, 162.000],
  ["M9", 957.500, 166.000],
  ["M9", 957.500, 170.000],
  ["M9", 957.500, 174.000],
  ["M9", 950.000, 162.000],
  ["M9", 950.000, 166.000],
  ["M9", 950.000, 170.000],
  ["M9", 950.000, 174.000],
  ["M9", 942.500, 162.000],
  ["M9", 942.500, 166.000],
  ["M9", 942.500, 170.000],
  ["M9", 942.500, 174.000],
  ["M9", 1006.000, 12.000],
  ["M9", 1006.000, 16.000],
  ["M9", 1006.000, 20.000],
  ["M9", 1006.000, 24.000],
  ["M9", 1006.000, 28.000],
  ["M9", 998.000, 12.000],
  ["M9", 998.000, 16.000],
  ["M9", 998.000, 20.000],
  ["M9", 998.000, 24.000],
  ["M9", 998.000, 28.000],
  ["M9", 1006.000, 62.000],
  ["M9", 1006.000, 66.000],
  ["M9", 1006.000, 70.000],
  ["M9", 1006.000, 74.000],
  ["M9", 1006.000, 78.000],
  ["M9", 998.000, 62.000],
  ["M9", 998.000, 66.000],
  ["M9", 998.000, 70.000],
  ["M9", 998.000, 74.000],
  ["M9", 998.000, 78.000],
  ["M9", 1006.000, 112.000],
  ["M9", 1006.000, 116.000],
  ["M9", 1006.000, 120.000],
  ["M9", 1006.000, 124.000],
  ["M9", 1006.000, 128.000],
  ["M9", 998.000, 112.000],
  ["M9", 998.000, 116.000],
  ["M9", 998.000, 120.000],
  ["M9", 998.000, 124.000],
  ["M9", 998.000, 128.000],
  ["M9", 1006.000, 162.000],
  ["M9", 1006.000, 166.000],
  ["M9", 1006.000, 170.000],
  ["M9", 1006.000, 174.000],
  ["M9", 998.000, 162.000],
  ["M9", 998.000, 166.000],
  ["M9", 998.000, 170.000],
  ["M9", 998.000, 174.000],
  ["M9", 1054.000, 12.000],
  ["M9", 1054.000, 16.000],
  ["M9", 1054.000, 20.000],
  ["M9", 1054.000, 24.000],
  ["M9", 1054.000, 28.000],
  ["M9", 1046.000, 12.000],
  ["M9", 1046.000, 16.000],
  ["M9", 1046.000, 20.000],
  ["M9", 1046.000, 24.000],
  ["M9", 1046.000, 28.000],
  ["M9", 1054.000, 62.000],
  ["M9", 1054.000, 66.000],
  ["M9", 1054.000, 70.000],
  ["M9", 1054.000, 74.000],
  ["M9", 1054.000, 78.000],
  ["M9", 1046.000, 62.000],
  ["M9", 1046.000, 66.000],
  ["M9", 1046.000, 70.000],
  ["M9", 1046.000, 74.000],
  ["M9", 1046.000, 78.000],
  ["M9", 1054.000, 112.000],
  ["M9", 1054.000, 116.000],
  ["M9", 1054.000, 120.000],
  ["M9", 1054.000, 124.000],
  ["M9", 1054.000, 128.000],
  ["M9", 1046.000, 112.000],
  ["M9", 1046.000, 116.000],
  ["M9", 1046.000, 120.000],
  ["M9", 1046.000, 124.000],
  ["M9", 1046.000, 128.000],
  ["M9", 1054.000, 162.000],
  ["M9", 1054.000, 166.000],
  ["M9", 1054.000, 170.000],
  ["M9", 1054.000, 174.000],
  ["M9", 1046.000, 162.000],
  ["M9", 1046.000, 166.000],
  ["M9", 1046.000, 170.000],
  ["M9", 1046.000, 174.000]
]
